Bench: build time, a lost PASS command, and mutants
===================================================

The first version of the top-level bench never ran. Verilator inlined every
call of a waiting task into one process, so the bench became one C++ file of
24 MB (``axi_write_now`` alone was referenced 42,253 times), and its
compile had not finished after 45 minutes. The waiting tasks are now methods
of one class in the bench module. The largest generated file is 0.61 MB and
the bench builds in about 15 seconds.

Its first runs on the RTL failed 9 of 12 runs at one fault: a PASS command
from idle was lost. The sequencer raised ``busy`` and sent its one-cycle pass
request from the same clk_h edge, while the core gate was still closed, so
pass control never saw the request, and BUSY stayed at 1. The sequencer now
waits four clk_h cycles in a wake state before it sends the request. All
twelve runs then passed (run bench-419c3ef), taking 3.5 s together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``bench_pass_cycles``
     - 4,096
   * - ``bench_iteration_cycles``
     - 8,496

The first mutant run caught 24 of 30 mutants over all modules (26 needed).
Three cases were sharpened (run bench-65300d1): ``pass_saturate`` now
saturates channel 0's Q sums and steps a BeiDou channel by three chips,
``fail_converge`` runs two iterations, and ``predict_beidou`` leaves three
channels unused. Then 28 of 30 and 16 of 20 in control logic were caught.

After the channel and divider changes of 2037e79, the clean-clone CI runs
ci-ea62e6c and ci-fd41a09 caught 27 of 30 and 17 of 20. These survivors have no better test
yet:

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
   * - ``crepe_channel.sv:291``
     - channel 3's load select stuck at 1 in the code fraction adder
   * - ``crepe_clkgen.sv:65``
     - a bit of the core-release settle count inverted (the bench does not
       pin the cycle in which the core logic is released)
   * - ``crepe_seq.sv:147``
     - bit 0 of the BeiDou code length in half chips inverted (needs a
       BeiDou search past offset 292)
   * - ``crepe_predictor.sv:319``
     - the start condition stuck at 1 for ``group_first``
   * - ``crepe_axi_regs.sv:560``
     - ``mem_issue`` stuck at 1 for the write enable
   * - ``crepe_axi_regs.sv:609``
     - the idle state's case match inverted for ``host_sh_chan``

The bench accepts either outcome for an h reset during a capture (whether the
capture's end sets SNAPSHOT_VALID again). The interface document now states
that it does, and the bench does not yet check that exactly.
