RTL against netlist: a failing correspondence, not a functional difference
==========================================================================

signoff's ``rtl`` check compared the RTL with the netlist of the placed
database of pass2-e5a96b9 (run rtl-pass2, ``--only equiv,rtl -D
stage=3_place``, 3,151 s on 4 cores) and failed::

  FAIL  rtl          5 of 6 items passed, 3151 s
        fail registers: 3711 of 20327 registers' next states differ from the RTL:
             g_chan[0].u_channel.buffer[1][0], ...
        note: 380 registers of the RTL have no partner: ...
        note: 1749 registers of the final netlist have no partner: g_chan[0].u_channel.buffer[0][18], ...

In the same run ``equiv`` (synthesized against placed netlist) passed, and
the bench passes on both netlists (gatesim-pass2).

Cause
-----

The failing registers are 1,200 in the channels (150 each), 1,329 in the
solver, 672 in the predictor, 290 in the host interface, 219 in the
sequencer and one in the clock generator. Three synthesis steps keep the
register names but change what their indices mean, so the check pairs
registers that are not the same:

.. list-table::
   :header-rows: 1

   * - Step
     - Registers
     - What changes
   * - arrays indexed only by constants become wide memory words
     - channel ``buffer`` (16 x 18 bits to 2 x 144), ``power``, ``sum_i``,
       ``sum_q``, ``tap_i``, ``tap_q``, ``input_chips``, predictor
       ``slot_a2``, solver ``entries`` (20 x 32 padded to 32 x 32)
     - netlist ``A[h][W*j+b]`` is RTL ``A[N*h+j][b]``, so netlist
       ``buffer[0][18]`` is RTL ``buffer[1][0]``
   * - one-hot recoding of state machines
     - ``u_axi_regs`` write and read states, ``u_seq.state``,
       ``u_solver.state``, ``operation`` and ``pass``, predictor
       ``mem_operation_held``
     - netlist ``state[0]`` is one bit of a one-hot code
   * - a register moved into a lookup table's read port
     - predictor ``jump_bit`` into the Gold jump tables
     - 159 unnamed flops replace it, so ``g1`` and ``g2`` have no partner

For channel 0 the mapping was confirmed by simulation: the RTL channel and
the synthesized ``g_chan[0]`` module, from the same random start state,
agreed in every one of 65,097,051 register-bit comparisons over 34,934
cycles (12 passes, loads and dumps), and the same comparison with a wrong
mapping of ``buffer`` reported 425,704 mismatches. The other modules were
traced by their fan-in but not simulated register by register.

Planned fix
-----------

Declare the constant-indexed arrays as packed arrays (as ``input_i`` and
``input_q`` already are, and they do not appear among the failures), and
mark the enumerated state registers with ``(* fsm_encoding = "none" *)`` so
that synthesis keeps their encoding. The table register needs either a
``[[retimed]]`` entry with its reason or ``-nordff`` in synthesis. The
solver's padded ``entries`` cost 384 flops and are worth removing. None of
this has been run yet.

Fix
---

The RTL now gives synthesis no reason to rename or recode a register:

- Every register array whose words are selected only by constants is packed:
  in the channel ``buffer``, ``power``, ``sum_i``, ``sum_q``, ``tap_i``,
  ``tap_q``, ``input_chips``, ``code_position`` and ``carrier_row``, in the
  predictor ``slot_a2`` and ``product_to``, and in the solver ``kind_pipe``
  and ``dest_pipe``. The solver's ``entries`` are written at a variable index
  but are packed as well, which removes the 12 padding words (384 flops).
  Packed words read as unsigned, so the signed ones are read through
  ``$signed``.
- The state registers listed above, and ``channel_state`` of the host
  interface, carry ``(* fsm_encoding = "none" *)``. Yosys with ``read_slang``
  honours it: the flow's coarse synthesis steps, run on the whole design,
  find no state machine, and the netlist keeps each state register at its
  declared width.
- The predictor picks a jump matrix with an AND-OR over the eleven table rows
  instead of an indexed part-select, which Yosys had turned into four ROMs
  with ``jump_bit`` merged into their read ports. ``jump_bit`` is now an
  ordinary register, so no ``[[retimed]]`` entry and no synthesis setting is
  needed.

A first synthesis (run rtl-fix-1), made before ``code_position`` and
``carrier_row`` were packed, passed the check but had 178,472 cells. Packing ``power`` and ``entries`` had moved their clear
outside the write enable, and the Yosys ``clockgate`` pass gates a register
only when no reset acts without the enable. The solver kept 7 of its 40 clock
gates and grew to 15,074 cells, and each channel lost the gate of its 256
power flops. Both clears were moved inside the enable, which gives the same
behaviour and restores the gates. Run rtl-fix-2 is the final RTL.

Both runs were made on a clone of 0f6ca96 with the changed RTL, through
``make synth`` and the floorplan stage, and the check ran with ``--only rtl
-D stage=2_1_floorplan``, so it compared the synthesized netlist in the
floorplan database and not a placed one::

  PASS  rtl          7 of 7 items passed, 1108 s
        note: compared only with scan_en = 0, scan_mode = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
        note: not a full proof: 142 of 62229 compare points rest on 20000 random cycles (g_chan[0].u_channel.tap_i[25], g_chan[0].u_channel.tap_i[39], g_chan[0].u_channel.tap_i[3] and 139 more)

The 142 points left to the random runs are 96 tap register bits in the
channels, 20 bits of the solver's square root and 26 other bits in the
sequencer, solver, predictor and pass control. The ``registers`` item reads
20,440 of 20,582 next states proved, and the 64 random runs found no
difference.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (rtl-pass2, size-pass2, ci-e5a96b9)
     - rtl-fix-1
     - After (rtl-fix-2)
   * - ``rtl`` check
     - fail, 3,711 of 20,327 registers differ
     - pass, 169 points on random runs
     - pass, 142 points on random runs
   * - ``synth_cells``
     - 171,360
     - 178,472
     - 171,432
   * - ``logic_cells`` (limit 150,000)
     - 157,254
     - 161,625
     - 157,824
   * - flops in the synthesized netlist
     - 21,039
     - 20,465
     - 20,465
   * - clock gates in the synthesized netlist
     - 223
     - 182
     - 210
   * - bench, 12 runs
     - pass
     - pass
     - pass
   * - ``bench_pass_cycles``, ``bench_iteration_cycles``
     - 4,096, 8,496
     - 4,096, 8,496
     - 4,096, 8,496
   * - mutants caught, all modules / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - coverage, lines / branches
     - 98.6% / 97.2%
     - 98.631% / 97.231%
     - 98.634% / 97.248%

The mutant survivors of both runs are the five of bench-survivors, at the
same statements.
The cells moved as follows between the synthesized netlists of size-pass2 and
rtl-fix-2. Every other module has the same cell count.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells before
     - Cells after
     - Flops before
     - Flops after
   * - 8 channels, without ``u_gold``
     - 113,141
     - 115,461
     - 14,928
     - 14,928
   * - ``u_solver``, without its units
     - 14,749
     - 12,472
     - 1,512
     - 1,113
   * - ``u_predictor``, without its units
     - 10,743
     - 10,793
     - 1,896
     - 1,732
   * - ``u_axi_regs``
     - 3,388
     - 3,344
     - 523
     - 520
   * - ``u_seq``
     - 1,838
     - 1,861
     - 240
     - 232

The solver saves 2,277 cells with its padding and keeps 27 clock gates. The
channels have the same flops and 13 clock gates each as before, but between
84 fewer and 451 more cells each. Synthesizing the channel alone showed that
packing any one of its arrays moves its count by -153 to +254 cells with an
unchanged clock gating, so the difference comes from how the changed
structure is mapped and not from added registers or lost gates. The ``size``
check still fails, by 7,824 logic cells.

Not run: ``gatesim`` and ``equiv`` on the new netlist, the flow beyond the
floorplan, and the four-state reset simulation on the new netlist. The
four-state reset simulation on the RTL passes, which also shows that Icarus
reads the packed arrays.
