rtl-7: the top's port paths
===========================

The setup repair after the tree converges on the RTL of ``rtl-5`` (a trial of
the tree stage's repair on ``top-16``'s tree database, 579 iterations and 480
resizes in 391 s),
but it leaves three kinds of port path near -100 ps at SS, with propagated
clocks and placement wires:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack after the tree
     - Logic after the wire from the pins
   * - ``q0_req_data[16]`` into ``gen_window[0].u_window.port_slice[2]``
     - -112.2 ps
     - a ``BUFx12f`` (63 ps) and three ``XNOR2`` of the key hash (103 ps)
   * - ``q0_rsp_ready`` into ``gen_response[0].u_fifo.rsp_data[2]``
     - -104.0 ps
     - two buffers, the head's enable (``OR2x6``), a buffer of fanout 8,
       ``OA211`` and ``AOI21`` of the hold select (205 ps)
   * - ``gen_response[1].u_fifo.rsp_data[56]`` to ``q1_rsp_data[56]``
     - -23.8 ps
     - none, the head register's ``QN`` through an inverter
   * - ``u_admission.req_ready[1]`` to ``q1_req_ready``
     - -1.8 ps
     - none

The quad pins lie on the south edge and the spine about 160 um north, over the
south row of slices, where no repeater can be placed. The pin buffer and that
wire take 132 to 166 ps of the 233 to 237 ps that these input paths have
after their pins. Every input path also loses about 100 ps to the tree,
because its input delay counts from the reference register at 690.6 ps (late
derate) and the port registers behind their clock gates capture at about
590 ps (early derate)::

   690.6  gen_window[0].u_window.gen_older[1].older_payload_q[42]$_DFF_P_/CLK
   720.0 1410.6 v input external delay
  127.6 1576.6 v place17571/A (BUFx12f_ASAP7_75t_SL)      the wire from the pin buffer
   63.0 1639.7 v place17571/Y (BUFx12f_ASAP7_75t_SL)
   35.1 1690.2 ^ _80579_/Y (XNOR2x2_ASAP7_75t_SL)
   33.0 1723.3 v _80580_/Y (XNOR2x2_ASAP7_75t_SL)
   34.6 1757.9 ^ _80581_/Y (XNOR2x2_ASAP7_75t_SL)
        1759.5 ^ gen_window[0].u_window.port_slice[2]$_DFF_P_/D
        1704.5   capture clock, 1647.3 required
 -112.2   slack (VIOLATED)

No sizing shortens the wire or the derates, so each path was judged by the
logic that it carries after the wire.

Request data: RTL changed
-------------------------

The slice number was hashed from the pins into a register beside the port
register. The port register itself takes the same pins through no logic, so
the hash alone was over the budget. The window now registers the pins alone
and hashes the slice number from the port register's page and tile, in the
cycle after the transfer as before. The window's order check, the allocator,
admission and the completion router's busy slices read the same value in the
same cycle, so nothing at the ports changes. The twelve bench runs were
traced with ``+trace_from=0 +trace_to=100000000`` on Verilator builds of main
and of the new RTL, and every trace (accepts, answers with the cycle in which
``rsp_valid`` rose, shading requests, completions, APB accesses) is identical.

``rtl-3`` made the same change once and withdrew it, because the paths from
the port register through the hash lost 64 ps at placement. Since ``rtl-5``
the allocator has more room. Synthesized alone at SS as ``make
allocator-timing`` does, and timed at ideal clocks without wires:

.. list-table::
   :header-rows: 1

   * - Arrival
     - main
     - this change
   * - window alone, ``entry_eligible``
     - 205.8 ps
     - 244.7 ps
   * - window alone, ``entry_slice``
     - 116.2 ps
     - 182.7 ps
   * - allocator, from the eligibility at the window's arrival
     - 696.0 ps
     - 735.0 ps
   * - allocator, from ``entry_slice``
     - 563.6 ps
     - 676.6 ps
   * - admission alone, from ``entry_slice``
     - 603.4 ps
     - 716.4 ps

Each stays inside the 1,076 ps that a register-to-register path has, before
the wires and the tree that the results below add.

Response ready: RTL trial withdrawn
-----------------------------------

``q<c>_rsp_ready`` selects hold or load at the head's 112 data registers, so
the wire from the pin is followed by a fanout of 112 and a mux, which
synthesis merges with the zero fill of invalid pixels. The output data leave
the same head registers through one inverter. The fanout of 112 must fall on
one side, because every data register that drives a pin depends on whether a
transfer happened at the last edge.

The trial moved it to the output side. The head and spare became two
registers of equal standing, each written on its own clock gate from
registers only (the front one when empty, else the back one), and a
registered pointer, kept in eight toggling copies of 14 selects each, picked
the one that drives ``q<c>_rsp_data``. ``q<c>_rsp_ready`` then reached only
the pointer copies, two valid flags and the register of the transfers. The
slots' send already counts the pair's room from registers, so a send never
finds both registers full, which an assertion checked. Every bench run's trace
was again identical to main's.

Placed on the full top it failed on both sides (``q0_rsp_data[106]``
-190.8 ps, ``q3_rsp_ready`` into the front valid flag -114.2 ps). The
placement stage holds a register beside its pin only when buffers alone lie between them, so
the pair's registers, behind their output select, were placed with the answer
logic. Cluster 0's 224 pair registers lie from 5.7 to 272.4 um up the die
(median 197.6 um), where its 112 head registers in ``rtl-7``'s placement are
held at 168.5 to 169.8 um, on the spine's south edge. The wire from the
registers to their selects then fell inside the output budget::

    192.5  192.5 ^ gen_response[0].u_fifo.port_data_q[218]$_DFF_P_/QN   29.6 fF, slew 377 ps
     58.5  251.0 v _55095_/Y (INVx1_ASAP7_75t_R)
    111.9  362.9 v _55097_/Y (OA21x2_ASAP7_75t_R)                      29.8 fF
    131.4  494.3 v place17019/Y (BUFx6f_ASAP7_75t_L)
     52.3  546.6 v output20879/Y (BUFx4_ASAP7_75t_R)
                 356.0 required
   -190.8   slack (VIOLATED)

The change was reverted. A pair of this kind would need the placement stage
to hold the pair, its selects and the pointer copies beside the pins, and
even then its output select costs the outputs about a gate at placement. It
may still gain after the tree, where input paths lose about 100 ps and output
paths little (``q1_rsp_data`` -15.2 ps placed and -23.8 ps after the trial's
repair), but neither was run.

Outputs: placement and buffering
--------------------------------

``q<c>_rsp_data``, ``q<c>_rsp_valid`` and ``q<c>_req_ready`` leave registers
held beside their pins through one inverter (the kit's scan flops have only
``QN``) and the wire. There is no logic to take away, and the trial above
shows what any logic there costs. The path after the tree is limited by weak
cells that the repair left::

     78.4  772.2 ^ gen_response[1].u_fifo.rsp_data[56]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     46.5  818.9 v _43592_/Y (INVx2_ASAP7_75t_R)          10.9 fF
     53.8  883.5 v wire11061/Y (BUFx16f_ASAP7_75t_R)
     43.7  935.5 v wire18406/Y (BUFx16f_ASAP7_75t_R)
     68.8 1004.3 v output17893/A (BUFx4_ASAP7_75t_SL)     the wire
     65.9 1070.2 v output17893/Y (BUFx4_ASAP7_75t_SL)
   -23.8   slack (VIOLATED)

The inverter, the RVT buffers and the port buffer take 210 ps, so sizing can
recover these paths. ``q1_req_ready`` (-1.8 ps) leaves admission's register
in the same way, and admission was not changed.

Results at placement
--------------------

Both RTL versions were synthesized and placed with ``make top-place
top-report TOP_THREADS=3 TOP_CPUS=3-5
TOP_SLICE_VIEWS=/var/cache/hornfels-afu/slice10-views``, from copies of the
commits in the build folder, at the same time on the same three cores (40 to
50 minutes each). Figures are at SS with ideal clocks and placement
parasitics. ``top-16`` is the RTL of ``rtl-5``.

.. list-table::
   :header-rows: 1

   * - Placed
     - ``top-16``
     - ``rtl-7`` (hash behind the port register)
     - trial with the port pair
   * - worst slack
     - -24.2 ps
     - -65.7 ps
     - -190.8 ps
   * - total negative slack, failing endpoints
     - -2,131 ps, 309
     - -8,871 ps, 429
     - -68,590 ps, 1,394
   * - ``q<c>_req_data``, worst of clusters 0 to 3
     - -24.2, -9.1, +22.9, +24.1 ps (into ``port_slice``)
     - +19.2, +19.4, +20.2, +53.1 ps (into ``port_payload_q``)
     - +53.0, +60.4, +70.0, +63.5 ps
   * - port register (or slice register) into the allocator
     - -12.5 ps
     - +6.5 ps
     - -67.8 ps
   * - the same into admission, into the windows
     - +18.5, +1.3 ps
     - +10.0, +11.4 ps
     - -93.3, -59.4 ps
   * - ``q<c>_rsp_ready``, clusters 0 to 3
     - -17.8, -17.7, -14.9, +0.4 ps
     - -65.7, -21.2, -15.4, -0.1 ps
     - -56.2, -22.7, -112.7, -114.2 ps
   * - ``q<c>_rsp_data``, clusters 0 to 3
     - -15.1, -15.2, -12.2, -14.0 ps
     - -20.7, -21.9, -19.3, -21.2 ps
     - -190.8, -175.6, -137.4, -154.8 ps
   * - ``q<c>_req_valid``, clusters 0 to 3
     - +3.9, +15.1, -2.4, -3.2 ps
     - -53.2, +15.8, -13.3, -21.1 ps
     - -9.2, +28.5, +58.6, -70.9 ps
   * - failing endpoints by group
     - heads 154, outputs 70, allocator 78, window 4, other 3
     - heads 245, outputs 176, admission 4, window 3, other 1
     - outputs 443, allocator 786, pair 126, other 39
   * - trial global route
     - -138.7 ps, -37,165 ps
     - -146.0 ps, -57,051 ps
     - not run
   * - cells synthesized, placed
     - 46,580, 50,218
     - 46,980, 51,258 (SLVT 16.2%)
     - 47,009, not counted

The change does what it was for: every request data path meets, by 19 to
53 ps, and no path from a port register into the allocator, admission or the
windows fails. The placed worst slack is nevertheless worse than
``top-16``'s, on paths whose logic is unchanged. ``q0_rsp_ready`` and
``q0_req_valid`` now cross the slice row in one wire stage of 175 to 202 ps
(``place19019``, ``place19017``), against 128 ps in ``top-16``, and the heads'
failing endpoints rose from 154 to 245. The same paths move by similar amounts
between this placement and the trial's, whose hash is the same (``q0_req_valid``
-53.2 and -9.2 ps, ``q3_req_valid`` -21.1 and -70.9 ps), so they follow the
placement of the whole spine rather than this change. Why the placer lays the
cluster 0 wires longer was not traced.

After the tree
--------------

The tree stage was then run on this placement as the flow has it, with its
setup repair (``make top-cts``, three threads, 42 minutes). Its repair went
from 1,781 failing endpoints to -134.2 ps (TNS -46,304 ps) in 611 resizes and
24 buffers, and hold repair added 5,054 buffers. The stage's own report
reads::

   worst slack max -148.7
   tns max -51131.1
   worst slack min 11.4

The figures below come from a fresh session on each database with the
constraints read again and placement wires, as the trial on ``top-16``'s tree
database was read. That trial stopped before hold repair.

.. list-table::
   :header-rows: 1

   * - After the tree, SS
     - ``top-16``, trial of the tree's setup repair
     - ``rtl-7``, tree stage with setup and hold repair
   * - worst slack, total, failing endpoints
     - -112.2 ps, -32,533 ps, 734
     - -138.2 ps, -46,715 ps, 1,436
   * - ``q<c>_req_data``, clusters 0 to 3
     - -112.2, -77.2, -66.6, -75.9 ps
     - -48.4, -52.8, -42.6, -15.7 ps
   * - port registers fed by the pins (slice register or ``port_payload_q``)
     - 179 failing, -5,579 ps
     - 106 failing, -2,064 ps
   * - ``q<c>_rsp_ready``, clusters 0 to 3
     - -104.0, -98.4, -42.0, -88.5 ps
     - -138.2, -98.9, -76.4, -78.1 ps
   * - ``q<c>_req_valid``, clusters 0 to 3
     - -72.6, -73.9, -50.8, -91.6 ps
     - -119.1, -45.6, -64.0, -109.2 ps
   * - ``q<c>_rsp_data``, clusters 0 to 3
     - +6.8, -23.8, -7.2, -4.4 ps
     - -25.5, -27.0, -38.3, -36.0 ps
   * - allocator
     - 2 failing, -3.3 ps, -5.6 ps in all
     - 604 failing, -39.2 ps, -8,287 ps in all
   * - response heads' data
     - 448 failing, -24,249 ps
     - 439 failing, -30,151 ps

Every request data path is better by 24 to 64 ps and now runs from the pin
to the port register through buffers alone. What is left there is wire and the
tree: the path to ``port_payload_q[45]`` spends 290 ps from the pin in four
RVT buffers, and its register captures 84.5 ps before the reference register
and has 34.1 ps of setup::

   720.0 1384.9 ^ input external delay
   37.0 1433.3 ^ wire20488/Y (BUFx12f_ASAP7_75t_R)
  125.9 1559.2 ^ wire20487/Y (BUFx12f_ASAP7_75t_R)
   30.6 1589.8 ^ wire20486/Y (BUFx12f_ASAP7_75t_R)
   65.8 1655.5 ^ wire13108/Y (BUFx12f_ASAP7_75t_R)
        1675.1 ^ gen_window[1].u_window.port_payload_q[45]$_DFF_P_/D
        1691.4   capture clock (reference 1775.9), 1622.4 required
  -52.8   slack (VIOLATED)

The change has a cost after the tree. The port registers are held on the
spine's south edge beside their pins, about 160 ps of buffered spine wire
from the allocator, and the hash now lies on that path too, so 604 allocator
endpoints fail by up to 39.2 ps. Those are register-to-register paths, where placement
and repair can still act, against port paths where they cannot. The response
heads and ``req_valid`` paths are worse than in the trial by the same
placement differences as above, and their logic is unchanged.

Bench, coverage, mutants
------------------------

On the RTL of this record (the hash behind the port register, main's
response store), ``signoff run signoff/afu_top.toml -j 1 --only
lock,design,bench,coverage`` on one core passes: 16 of 16 bench items, 3701
quads per 1000 cycles and a longest hit of 10 cycles, as on main, with
99.4% of lines and 98.3% of branches covered. ``signoff run
signoff/afu_top.toml -j 2 --only mutants`` on two cores passes in 32.5
minutes: 26 of 30 caught (86.7%) and 20 of 20 control mutants (100%). The four
survivors are in the slice's ``DROPPED`` counter, its word map, the top's
register block and the page macro's user bits, none in the changed window.
``make checks-reset`` (the four-state reset simulation) passes.

``make formal FORMAL_CPUS=3`` passes all nine runs by k-induction (``won``
530 s, ``outputs`` 213 s, the rest under 45 s each). It proves the allocator
against its reference copy on free inputs, and neither file nor the harness
changed, so it says nothing new about this change. The allocator's inputs
carry the same values in every cycle, as the identical traces show, and only
their arrival moved.

Not run
-------

The global route with its repair, the detailed route and sign-off were not
run on this RTL, and neither was the tree stage on the pair trial. The tree
stage here repaired hold as well, and the ``top-16`` trial did not, so the
two columns after the tree are not one flow. Why the placer laid cluster 0's
port wires longer than in ``top-16`` was not traced.

Outcome
-------

The change is not in the design. It meets the request data paths it was
made for, but the top is worse with it at placement (-65.7 against -24.2 ps)
and after the tree (-138.2 against -112.2 ps, with 604 allocator endpoints
failing against 2), so the RTL of ``rtl-5`` stays. The change is kept on the
branch ``ports`` (commits ``5f9b248`` and ``d3be68b``) for a later placement
that holds the allocator nearer the port registers.
