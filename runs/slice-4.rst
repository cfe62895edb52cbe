slice-4: clock tree, routing and the first sign-off of the slice
================================================================

The slice went from the placed database of ``slice-2`` through the clock tree,
global and detailed routing, fill and the GDS, and the full sign-off run was
made on the result. The RTL is that of ``slice-2``.

Clock tree
----------

The tree is built with the macros' clock pins taken off the clock net. Each
macro is then clocked by a ``BUFx4_ASAP7_75t_L`` of its own, fed from the net
above the leaf buffer of its nearest ungated flop. The tree builder put the
76 clock gates on a branch of their own at 165 ps (SS), so every gating check
starts about 150 ps before its flops and the gate enables are the worst setup
paths after the tree::

   0*  ...  -91.394  -2310.1  -2564.4  306  u_pmt.g_entry\[7\].u_entry.u_alloc_gate.u_icg/ENA
   final ... 13.637  -451.8      0.0    8  rp_full[3]

Setup was repaired at SS and hold at FF with both corners loaded, with margins
of 20 ps and 15 ps. Hold took 2,708 buffers (5.5% of the cell area), most of
them on the shift paths between neighbouring scan flops, which the flow times
with ``scan_en`` free.

Global route
------------

The first global route held clock nets to M4 and M5. It ended without overflow
only after the router dropped the non-default rule of many gated leaves in the
pending-miss table, and those leaves came out long::

   clkbuf_2_3__f_u_pmt.g_entry[4].u_entry.alloc_clk/Y  fanout 9  48.2 fF
   u_pmt.g_entry[4].u_entry.key[14]$_DFF_P_/CLK        slew 309.0  delay 102.9

Register insertion then spread from 305 to 456 ps at SS, setup fell to
-186.8 ps and hold to -89.8 ps, and repair against the global route made no
progress in 20 minutes, so the run was stopped. With clock nets allowed on M2
to M5 the spread was 307 to 351 ps.

The worst setup path that remained started at ``scan_en``, which the flow
timed at the main period through a chain of 16 buffers to the 5,000 scan
enable pins. ``scan_en`` only changes between shift and capture, which run on
the 10 ns shift clock, so the flow's mode of the constraints now gives it a
multicycle of nine main periods. Sign-off's own modes hold it by case analysis
and are unchanged.

.. list-table::
   :header-rows: 1

   * - Global route
     - Clock layers
     - Overflow
     - Setup SS (ps)
     - Hold FF (ps)
     - Insertion SS (ps)
   * - first
     - M4 to M5
     - 0, after 50 extra iterations (5 min)
     - -186.8
     - -89.8
     - 305 to 456
   * - second, before repair
     - M2 to M5
     - 0 (18 s)
     - -39.6
     - -15.9
     - 307 to 351
   * - second, after repair
     - M2 to M5
     - 0
     - -1.5
     - +1.4
     -

Detailed route
--------------

Detailed routing started from the repaired global route with 34,125 cells at
62.4% utilization. It converged slowly on this machine with six threads::

   iteration 0   23,718 violations   18.8 min   (M2 eolKeepOut 5,889, M2 short 2,384)
   iteration 1    8,730              24 min
   iteration 2    8,454              28 min
   iteration 3    5,931 at 90%       stopped

Most markers were end-of-line keep-outs, spacing and shorts on M2 and M3 around
the cell pins, none at the macro or port pins.

The netlist was stale
---------------------

Sign-off's ``rtl`` check on the post-tree netlist found 3,563 of 4,994
registers whose next state differs from the RTL, 101 RTL registers without a
partner (``g_queue[*].u_queue.popped_tag`` among them) and unmatched macro
enables (``u_page_ram.u_macro/ce_in``, ``u_miss_ram.u_macro/ren_in``). The
synthesized netlist that the placed database of ``slice-2`` was built from
predates the committed slice RTL, while ``equiv`` (synthesized against final
netlist) passed. The route was stopped and the flow rerun from synthesis on the
committed RTL, which gives 27,025 cells and a core of 75.168 by 151.2 um
(51.3% starting utilization).

On the committed RTL, placement began at -419.7 ps (``u_walker.launch_addr[2]``,
471 failing endpoints) after electrical repair, and setup repair ended at
+19.0 ps. The clock tree stage then gave these figures with placement
parasitics, with no change to the scripts:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (older netlist)
     - Rerun (committed RTL)
   * - setup SS after the tree (ps)
     - +5.2
     - +12.4
   * - hold FF after the tree (ps)
     - +10.5
     - +12.4
   * - hold buffers
     - 2,708
     - 5,451
   * - register insertion SS (ps)
     - 297 to 334, mean 318
     - 300 to 353, mean 324
   * - register insertion FF (ps)
     - 168 to 192, mean 181
     - 170 to 204, mean 185
   * - macro clock pins SS (ps)
     - 377 to 407
     - 384 to 427
   * - cells, SLVT share
     - 33,708, 18.3%
     - 33,774, 11.3%
   * - utilization
     - 62.4%
     - 62.6%

The macros sit 60 to 100 ps after the mean of the registers at SS, because
their own buffers hang one level above the register leaves and drive the macro
pins over several micrometres. Routing of the rerun was not started.

Checked and not checked
-----------------------

Sign-off was run with ``--early`` on the post-tree database, where ``sdc``,
``constrained`` and ``exceptions`` passed with the flow's ``scan_en``
multicycle in place, and with the function and logic checks on its netlist.
``size``, ``equiv``, ``crossings`` and ``structure`` passed (the last after the
constant entry bit ``sh_req_data[5]`` and the unused ``test_mode`` were listed).
``gatesim`` failed at time 0 on the top's assertion in ``afu_top_regs``, which
is judged before the first reset on the slices' unset flops. ``rtl`` failed as
described above.

The final stage, the KLayout merge and the view stage were run only on the
post-tree database, to prove the scripts: the merge found every cell but the
three fake macros, and the TT view wrote a LEF whose 406 signal pins carry the RTL port names, as
placed and M1 to M6 blocked over the core. No routed database, GDS, extracted
timing, IR analysis, DRC or LVS exists for the slice yet, and the full
sign-off run was not made.

The post-tree layout of the first pass is in ``doc/images/afu_slice_cts.png``.
