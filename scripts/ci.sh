#!/usr/bin/env bash
# Checks run at every landing
set -euo pipefail
cd "$(dirname "$0")/.."
config=signoff/crepe_hse.toml

# Check the lock, design description, bench, mutants and coverage
echo "ci: signoff lock, design, bench, mutants, coverage"
signoff run "$config" --only lock,design,bench,mutants,coverage

# Apply the release 1.2 patches and check the patched RTL and bench
echo "ci: release 1.2 patches, then signoff lock, design, bench of the ECO configuration"
make eco-src
signoff run signoff/crepe_hse_eco.toml --only lock,design,bench

# Take the design through global placement
echo "ci: flow through global placement"
make place

# Hold the placed design's constraints and taps to the limits
echo "ci: signoff early on the placed database"
signoff run "$config" --early build/crepe_hse/3_place.odb

# Hold the placement and settings to the floorplan and scan targets
echo "ci: floorplan and scan targets"
make check-floorplan
