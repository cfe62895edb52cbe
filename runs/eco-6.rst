eco-6: the rate-check ECO on ``top-24``
=======================================

The top's ECO stages of ``runs/eco-4.rst`` (``make eco-top-final``, commit
``90077a7``) on ``top-24``'s final database, with the ECO slice of ``eco-5``
(its views and GDS), on seven threads. The base database was then kept as
``build/top24_saved``, since the next layout of the top reuses its folder.

The round
---------

The round placed the change's 74 cells, four of them the new flops
(``rate_check_q``, ``rate_pending_q``, ``control_change_q``,
``control_write_q``) on ``clknet_leaf_39_clk_regs`` and in the scan chain ahead
of ``state_q[5]``, and 5 slew buffers: 79 cells added and none moved, one old
cell's size taken back. Every wire was taken off and the 56,218 nets routed
again on their guides in 40 min 48 s, at 24.5 GB at most::

   markers by pass: 17,502  2,934  1,762  37  3  2  2 ... 2 (20 passes)

The two markers are the base's own: ``net21139`` shorts the obstruction at
``u_slice_5``'s east edge on M6 (179.64, 88.83 um), as in ``top-24``. The
repair on the extracted route swapped 193 slew drivers and 24 cells on
missing setup paths to faster flavours and added none.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-24`` (base)
     - ``eco-6``
   * - setup at SS after extraction (ps)
     - -94.1, TNS -29,758
     - -87.3, TNS -28,211
   * - hold at FF, at SS (ps)
     - +7.1, +15.0
     - +7.2, +15.6
   * - cells (without taps and fill)
     - 54,794, SLVT 18.7%
     - 54,873, SLVT 19.0%
   * - router markers
     - 2
     - 2 (the same short)

Sign-off
--------

The first sign-off run (``make eco-top-signoff`` with the base at
``build/top24_saved``, the patch of ``90077a7``) was stopped after its
``corners`` check, because its equivalence check had failed and the machine
was needed for the next layout of the top. What it had run::

   FAIL  size         fail cells: 43309 cells (at most 42000), buffers and ties aside
   PASS  design, structure, bench (16 of 16), crossings, coverage, frozen (7 of 7)
   FAIL  equiv        fail registers: 137 of 8576 registers' next states differ from the synthesised netlist
   PASS  gatesim (24 of 24), grid, rtl, parasitics, corners
   FAIL  mutants      fail pending/*: nothing fails under the pending row afu_top_eco:mutants: remove the row
   FAIL  electrical   fail slew/func/SS: 100 pins over; worst output21322/A 0.4718 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.076357 ns, q1_rsp_ready to gen_response[1].u_fifo.rsp_data[9]
                      fail output_setup/func/SS: -0.079596 ns, gen_response[1].u_fifo.rsp_data[1] to q1_rsp_data[1]

The gate-level runs of revision B's bench on the layout passed, so the layout
behaves as revision B at the pins, but the equivalence check pairs registers
by name and compares their next states. The patch gave CONTROL_WRITE a seventh
value of the state enum, which synthesis recoded as a seventh one-hot bit at
bit 3, moving APB_CONFIG, CLEAR_WAIT and EPOCH_WRITE up by one; the ECO keeps
the base's six bits and gives CONTROL_WRITE a flop of its own, low in all six
bits while it is set. Every register that reads bits 3 to 5 then differed (107
of ``u_top_regs``), the registers behind the unpaired bit were unmatched (the
admission's ``port_ready``, ``req_ready`` and ``turn_q`` through ``closed``,
and ``epoch_q``), and ``rate_check_q`` did not pair because the patch made it
an enable flop where the ECO has a plain one.

The patch's register block is now written as the circuit that the ECO builds
(commit ``009da4c``): the one-hot state as an explicit vector in the base's bit
order, whose next-state terms repeat those of the base's netlist, CONTROL_WRITE
as ``control_write_q``, and ``rate_check_q`` and ``control_change_q`` without
enables. With it, on this layout::

   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed

(``signoff run signoff/afu_top_eco.toml --only design,bench,equiv`` against
this layout). The mutants check met its bars in the first run (nothing failed
under its pending row); the new patch draws other mutants, and that check was
not run again here.

What was not run
----------------

The first sign-off run did not reach routing, DRC, LVS, power, IR, clocks and
the later checks. No full sign-off of this layout was run with the new patch,
because the ECO is laid out again on the next layout of the top.

The state logic of the patch copies the base netlist's recoded terms, so a
different Yosys or yosys-slang that encodes or names the state otherwise could
break the register pairing, while the layout would still be right. The terms
on APB_CONFIG and EPOCH_WRITE in the IDLE and DRAIN next states act only in
states that are never reached. The bench runs Verilator without assertions,
so a violation of the block's unique case would not be reported.
