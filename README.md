# Crepe-HSE

Crepe-HSE is the hot-start engine of a low-power GNSS receiver. It captures a
4 ms snapshot of 2-bit I and Q samples, predicts each visible satellite's code
phase and Doppler from stored orbit polynomials and the last fix, verifies the
predictions with a bank of correlator channels, and refines position, clock
bias and coarse time by least squares until the fix converges. It is one flat
block, `crepe_hse`, in ASAP7, with a 1.0625 GHz core clock at SS (0.63 V,
100 C), on-block 2:1 and 4:1 divided clocks, and nine SRAMs.

The design is not signed off.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|

## Using the repository

You need these tools on the PATH: `signoff` (the sign-off command), OpenROAD
and OpenROAD-flow-scripts (at `$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of the flow.
Python 3 with NumPy runs the reference model.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (the command that CI runs) |
| `make bench` | the bench on the RTL through `signoff run --only lock,design,bench` |
| `make cases` | regenerates the bench's case files from the reference model |
| `make place` | synthesis and the flow through placement, into `build/` |

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: the review of the plan
- `runs/`: the run table and the records of the runs that decided something
