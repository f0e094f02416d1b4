Trial synthesis and channel count
=================================

The first full synthesis ran the RTL with ``NUM_CHANNELS`` = 12 through the
flow's synthesis (Yosys through ORFS, ``CORNER = WC``, LVT, RVT and SLVT,
hierarchical, ``-noabc``, clock gating by the Yosys ``clockgate`` pass). The
predictor was a stand-in with two 32-bit multipliers in that run, because its
RTL was not finished.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Area (um2)
   * - one ``crepe_channel``
     - 14,383 to 14,744
     - 1,846 to 1,886
   * - ``crepe_solver``
     - 19,036
     - 2,180
   * - ``crepe_axi_regs``
     - 3,318
     - 407
   * - ``crepe_seq``
     - 1,948
     - 231
   * - ``crepe_orbit_mem``
     - 1,886
     - 218
   * - ``crepe_pass_ctrl``
     - 1,475
     - 171
   * - ``crepe_snapshot``
     - 1,132
     - 136
   * - whole block
     - 236,153
     - 35,587

The block had 26,580 flops, 268 clock gates, 19,364 buffers and 16,354
inverters. The channels are 74% of the cells. A channel keeps 1,808 flops
(coherent sums and their buffer, tap powers, dump bank, shadow and NCO
state) and adds four samples a core cycle into 16 saturating sums, which the
plan's estimate of 7,800 to 9,000 um2 for the whole block did not allow for.

Estimate and choice
-------------------

Placement, repair and scan add about 10% to the cell count on ASAP7. The
placed count is then about 260,000 at 12 channels, and each channel moves it
by about 16,000. The channel count nearest 50,000 placed cells within 8 to 16
is therefore 8, which gives about 190,000 placed cells (with the real
predictor, measured at about 17,000 cells in a unit synthesis). ``NUM_CHANNELS``
is set to 8. A group then holds 8 satellites, and a pass still takes 4,096
core cycles.

The 8-channel block stays above the specification's cell ceiling of 100,000.
This is listed as open: the channel's width of four samples a cycle sets its
size, and a smaller channel needs a change of architecture that has not been
reviewed.

Global placement of the 12-channel trial did not converge: the overflow
stayed near 0.98 after 140 iterations and the run was stopped. The
high-fanout ``scan_en`` net, connected to every scan flop before placement,
was left unbuffered.
