RTL against netlist: a failing correspondence, not a functional difference
=========================================================================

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
