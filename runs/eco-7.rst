eco-7: the rate-check ECO on ``top-25``
=======================================

The top's ECO stages (``make eco-top-final``, commit ``c007c0b`` with the
patch of ``009da4c``) on ``top-25``'s final database, with the ECO slice of
``eco-5``, on five threads.

The round placed the change's 74 cells, the four new flops on
``clknet_leaf_40_clk_regs`` and in the scan chain ahead of ``state_q[1]``, and
8 slew buffers: 82 cells added and none moved, one old cell's size taken back.
The 55,829 nets were routed again on their guides in 61 min 52 s, at 24.0 GB at
most::

   markers by pass: 18,817  3,023  2,028  39  2  2  1 ... 1 (17 passes)

The marker left is the base's own, ``net20102`` against ``u_slice_5``'s M6
obstruction at its east edge. The repair on the extracted route swapped 114
slew drivers and 26 cells on missing setup paths and added none.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-25`` (base)
     - ``eco-7``
   * - setup at SS after extraction (ps)
     - -59.7, TNS -10,396
     - -63.1, TNS -9,622
   * - hold at FF, at SS (ps)
     - -3.3, +5.5
     - -1.6, +7.8
   * - cells (without taps and fill)
     - 54,410, SLVT 18.5%
     - 54,492, SLVT 18.7%
   * - router markers
     - 1
     - 1 (the same short)

Sign-off
--------

The sign-off run (``make eco-top-signoff`` with every check but DRC, seven
threads, the patch of ``009da4c``) passes LVS, equivalence to the patched RTL
(6 of 6), the frozen items (no old cell moved, the four flops on the ungated
tree), structure, crossings, placement, grid, parasitics, corners, power, the
bench (16 of 16), coverage, gate-level runs (24 of 24) and mutants (which
failed only on their pending row, now removed). It keeps the base's misses::

   fail setup/func/SS: -0.053476 ns, q2_rsp_ready to gen_response[2].u_fifo.rsp_data[99]; 240 of 18677 endpoints miss
   fail output_setup/func/SS: -0.045192 ns, gen_response[2].u_fifo.rsp_data[41] to q2_rsp_data[41]; 220 of 587 endpoints miss
   fail hold/func/FF: -0.004256 ns, q3_req_data[31] to gen_window[3].u_window.port_payload_q[15]; 1 of 18671 endpoints miss
   fail slew/func/SS: 52 pins over; worst output20391/A 0.4431 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _70508_/Y 46.21 fF (at most 46.08)
   fail cells: 43043 cells (at most 42000), buffers and ties aside

The static drop reads 2.0094% on VSS (14.1 mV at ``u_slice_3``) against 2%,
and clocks, constraints and exceptions pass. The last checks::

   FAIL  macros       fail lef/afu_slice: 12 differences from the LEF that the layout was made with
   FAIL  routing      fail rules/Short/M6: 1 ... inst:u_slice_5 and net20102 at 179.686 161.232 um
   FAIL  levels       fail afu_slice: build/signoff/afu_slice_eco/report.json says PASS, but changed since: build/eco/src/rtl/top/afu_top_regs.sv
   FAIL  goals        fail bench_quads_per_kcycle: 3913; bench_max_hit_cycles: 12; die_area_um2: 1.6425e+05
   SIGNOFF FAIL afu_top_eco (not signed off): 20 passed; failed: mutants, size, macros, routing, ir, slack, electrical, levels, goals, record; not applicable: antenna, rebuilt, faults; not run: drc

The macros check compares the layout's slice master, which the ECO keeps from
``top-25`` (the base slice's final views), with the ECO slice's LEF, whose
obstructions differ on every layer; the two abstracts no longer agree since the
ECO slice was routed again whole. The levels check finds the ECO slice's
passing report older than the patch's register block, which the slice does
not contain; the ECO slice's sign-off was not run again. Mutants failed only
on the pending row that this run still read. DRC was not run on this layout.
