#!/usr/bin/env bash
# Clock tree and cell targets at both corners
set -uo pipefail
cd "$(dirname "$0")/.."

design_dir=${DESIGN_DIR:-build/crepe_hse}
report_dir=${REPORT_DIR:-$design_dir/reports}
log_dir=${LOG_DIR:-$design_dir/logs}
threads=${THREADS:-4}
mkdir -p "$report_dir" "$log_dir"
rm -f "$report_dir"/cross_ratio_slow.txt "$report_dir"/cross_ratio_fast.txt "$report_dir"/cross_ratio.txt

# Run each corner in its own session
# OpenSTA mixes the corners in a generated clock's source latency when both
# are loaded at once, so clk_h and clk_q are timed one corner at a time.
status=0
for corner in slow fast; do
  echo "targets: $corner corner"
  if ! CORNER=$corner DESIGN_DIR=$design_dir REPORT_DIR=$report_dir \
      openroad -exit -no_init -no_splash -threads "$threads" \
      -log "$log_dir/clock_report_$corner.log" scripts/clock_report.tcl; then
    echo "targets: $corner corner failed"
    status=1
  fi
done

# Join both corners into the hand-off report
if [[ -f $report_dir/cross_ratio_slow.txt && -f $report_dir/cross_ratio_fast.txt ]]; then
  cat "$report_dir/cross_ratio_slow.txt" <(echo) "$report_dir/cross_ratio_fast.txt" > "$report_dir/cross_ratio.txt"
  echo "targets: cross-ratio report in $report_dir/cross_ratio.txt"
else
  echo "targets: no cross-ratio report, a corner did not finish"
  status=1
fi

echo "targets: $([[ $status -eq 0 ]] && echo 'all passed' || echo 'failed')"
exit $status
