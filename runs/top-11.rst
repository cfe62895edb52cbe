top-11: the present top RTL placed and its tree built on the routed slice views
================================================================================

The top RTL of main (the response head's hold mux of ``rtl-3``) on ``slice-9``'s
final views, from synthesis through the clock tree, on seven threads, then
global-route trials on copies of the tree's database. The flow differs from
``top-9`` in four places: every port gets a buffer after scan stitching
(``buffer_ports``, then ``insert_buffer`` for any input still driving logic),
the repair at global route keeps its slew and hold steps when the setup step
is skipped (``TOP_NO_SETUP_REPAIR=1``), the tree is balanced to ``slice-9``'s
insertion (294.8 ps at SS, 170.8 ps at FF), and the grid has the M7 straps
at 5.4 um. No detailed route was started: the guide starts one only with
timing nearly met, and the global route misses by 260 ps.

Synthesis and placement
-----------------------

Synthesis gave 46,149 cells, as in ``rtl-3``. The placement stage took 32
minutes and held 902 port registers beside their pins; ``buffer_ports`` added
58 input and 587 output buffers, and no input was left for ``insert_buffer``
(the same step on ``top-9``'s placed database had left 98 ports meeting logic
first). ``make top-report``::

   worst slack max -86.69
   tns max -11880.42
   worst slack min -37.05
   cells: 51770 (L 16646, R 29283, SL 5841), slvt 11.3%

against -128.1 ps for ``rtl-3``'s trial RTL and -75.8 ps for the RTL before
the hold mux. The worst endpoints::

   q0_req_ready (output)                                   -86.69
   q3_req_ready (output)                                   -79.29
   u_admission.req_ready[0]$_SDFF_PN0_/D                   -51.04   (30 levels from a window's port_slice register)
   gen_response[0].u_fifo.rsp_data[104]$_SDFFCE_PN0P_/D    -48.12   (q0_rsp_ready through the hold select)

``q0_req_ready`` leaves admission's register at the spine's south edge under
its pin, but the inverter between register and pin stood in the middle of the
spine, because the register's other loads are there::

   place22558  BUFx12f   10.6 175.8      (beside the register)
   _43372_     INVx5    133.4 248.9      (the port's inverter)
   wire13391   BUFx16f    3.1 166.3
   output23123 BUFx12f    4.4   0.5      (at the pin, 4.35 um)

so the port path runs 130 um into the spine and back before it crosses the
slice row. The placement stage now holds the buffers and inverters between a
port and its register beside the register too; no placement has been made
with that yet. The ``rsp_ready`` path fans the pin out to the head's 112 data
registers through an ``OR2x6`` (127 ps) and two levels of buffers.

The trial global route of the report gives -166.0 ps (TNS -84,476 ps), worst on
the response data outputs, with no overflow (M7 at 3.2%).

Clock tree
----------

The tree stage balanced the spine against the slices with 9 delay buffers
(slices later by -9.0 ps at SS and 30.3 ps at FF), repaired 390 slew
violations with 779 buffers and 4,267 hold endpoints with 5,278 hold buffers,
and ended at::

   worst slack max -151.0
   tns max -83449.1
   worst slack min 13.7

The hold repair spent about 3,000 of its iterations on one shift-path endpoint
(``u_shading_arbiter.gen_held[1].request_q[50]$_DFF_P_/SI``, -37.0 ps) while
the rest of the hold TNS fell from -5,481 to -855 ps.

Global route trials
-------------------

Each trial ran the route stage's global route on a copy of the tree's
database, without repair (``TOP_NO_REPAIR=1 TOP_GLOBAL_ONLY=1``), on two or
four threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
   * - A: the flow as it stands
     - -261.5
     - -156,432
     - -5.5
     - 0
   * - B: M3 and M5 adjusted by 0.8 in the ten channels beside the slices
     - -266.2
     - -151,282
     - -8.5
     - 0
   * - C: M2 to M6 adjusted by 1.0 over the slices
     - -263.5
     - -153,877
     - -7.6
     - 0
   * - D: ``global_route -use_cugr``
     - -724.2
     - -214,180
     - -45.2
     - 12,940 (23,969 nets)

The worst path in every trial is ``q3_rsp_ready`` into the head's data
registers::

   681.0 1401.0 v input external delay             (counted from the mean register arrival)
    23.8 1453.2 v place22999/Y (BUFx6f_ASAP7_75t_SL)  38.2 fF
   239.1 1692.2 v _74272_/Y (OR2x4_ASAP7_75t_SL)       the wire from the south strip to the spine
   ...  1880.0 v gen_response[3].u_fifo.rsp_data[91]$_SDFFCE_PN0P_/D
   561.6 1672.6   clock network delay (propagated) at the capturing register
        -261.5   slack (VIOLATED)

Two causes stand out. The head register is clocked 119 ps before the mean
arrival that the port budget counts from, and the wire from the buffer at the
pin (331.4, 8.4 um) to the spine (331.2, 173.3 um) takes about 200 ps. Its
guides do not cross ``u_slice_7`` on M7: they run 31 um east along the south
strip on M2, 164 um north on M3 in the channel beside the slice, and back west
on M4. Over all nets, 1,142 guides of more than 50 um ran north-south on M3,
530 on M5 and 180 on M7 in trial A. Trial B moved some of them to M7, mostly
inside the channels (M7 401, M3 779), and trial C, which showed that the
slices' obstructions were already honoured (resources fell by only 4% more),
changed nothing. The global router, with ASAP7's 0.57 um cells, prefers the
channels' three vertical layers to M7 alone over a slice. The other router of
OpenROAD (trial D) put more of them on M7 over the slices (469 long guides)
but overflowed on 23,969 nets, and its worst path, a slice's completion
input, missed by 724 ps. None of the three was kept.

Early sign-off
--------------

``signoff run signoff/afu_top.toml --early`` on the tree's database (run
``top11-early``, commit ``a799815``, five threads, 2.5 minutes; ideal clocks and
no parasitics) passes the checks that ``top-9``'s run never finished on the
constraints::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   figures: timed_endpoints=38692 exceptions=9 excepted_endpoints=328 max_delays_ns=1.111
