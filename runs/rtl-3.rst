rtl-3: port paths into the top's first registers
=================================================

The quad ports have 720 ps outside, counted from the mean register arrival,
so about 350 ps are left inside after uncertainty and setup. The pins lie on
the south edge and each cluster's logic sits in the spine about 160 um north,
so a wire of 180 to 200 ps is spent before any logic. Every path from a quad,
shading or completion input to its first register or clock gate enable, and
from the last register to each output, was traced in the synthesized netlist
of main (commit ``9b4976d``, 45,686 cells) with OpenSTA and the ``func``
constraints.

Port paths
----------

Levels are cells between the port and the register, without buffers. Every
output comes from a register's ``QN`` through one inverter, as the kit's flops
have no ``Q``.

.. list-table::
   :header-rows: 1

   * - Port
     - First register or enable
     - Levels on main
     - Levels now
   * - ``q<c>_req_data`` page and tile bits
     - port register (``port_payload_q``), and the slice register
       (``port_slice``) through the key hash
     - 0, and 3 (``XNOR2``) into the slice register
     - 0, the slice register is gone
   * - other read bits of ``q<c>_req_data``
     - port register
     - 0
     - 0
   * - ``q<c>_req_valid``
     - window valid, ``arrived_q``, ``offered_q``
     - 2, 1, 1
     - 2, 1, 2
   * - ``q<c>_rsp_ready``
     - response head's clock gate enable
     - 2 (``OR2``, ``OA21``)
     - no clock gate
   * - ``q<c>_rsp_ready``
     - head registers (``rsp_data``)
     - none, clocked by the gate above
     - 3 (hold mux)
   * - ``q<c>_rsp_ready``
     - ``rsp_valid``, ``spare_valid_q``, ``taken_q``
     - 3, 3, 1
     - 2, 3, 1
   * - ``sh_req_credit``, ``sh_cpl_data``
     - pin registers
     - 0
     - 0
   * - ``sh_cpl_valid``
     - pin register
     - 1 (``AND3`` with reset and accept)
     - 1
   * - ``q<c>_req_ready``, ``q<c>_rsp_valid``, ``q<c>_rsp_data``,
       ``sh_req_valid``, ``sh_req_data``
     - driven by admission's ``ready_q``, the head registers and the
       arbiter's output registers
     - register
     - register

Two inputs were findings. The key hash sat between the request pins and the
window's slice register, and ``rsp_ready`` reached a clock gate enable. In
``top-9`` (top RTL of commit ``850192f``) they gave, at placement::

   720.0  720.0 v input external delay
   212.6  989.2 v place21633/Y (BUFx12f_ASAP7_75t_SL)
    55.9 1045.1 ^ _78117_/Y (XNOR2x2_ASAP7_75t_SL)
    36.0 1081.1 v _78118_/Y (XNOR2x2_ASAP7_75t_SL)
    38.3 1119.4 ^ _78119_/Y (XNOR2x2_ASAP7_75t_SL)
         1175.4 ^ gen_window[3].u_window.port_slice[2]$_DFF_P_/D
                -130.6 slack (VIOLATED)

and in the sign-off timing at SS, where the gate's clock pin is reached 490 ps
into the tree and the input delay counts from a mean register arrival of
697 ps::

   1.9240 ^ gen_response[2].u_fifo.u_head_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
  -0.0698    library setup time
  -0.4280    slack (VIOLATED)

The port register itself, fed by the same pins through no logic, met at
placement by 2.6 to 16.7 ps in ``top-9``.

Changes
-------

Two changes were made, and the first was withdrawn after the placements
below. The window's port register took the pins alone, and the slice number
was hashed from its page and tile bits in the cycle after the transfer, where
the allocator, admission and the window's own order check read it. The quad
was claimed, counted and answered in the same cycles as before.

The response head's clock gate is now enabled by an answer to load (the spare
or a send), which comes from registers. ``rsp_ready`` selects hold or load at
the head's 112 data registers and picks the next ``rsp_valid`` and spare
valid. The transfers are the same in every cycle.

Both changes keep the cycle-level behaviour at the ports, so the interface
specification is unchanged. The twelve bench runs were traced with
``+trace_from=0`` on a Verilator build of main and of the new RTL, and every
trace is identical. The plan's data flow and response path sections now
describe the hash and the hold select.

An extra cycle was measured first
---------------------------------

Hashing from the port register adds the hash to the port register's paths in
the next cycle, which already ended at -64.1 ps in ``top-9``
(``port_slice[0]`` to ``u_admission.req_ready[0]``). The other way keeps
those paths as they were and gives the hash a cycle of its own. The port
entry then cannot be claimed in its first cycle, and admission learns its
slice one cycle later. Two versions of that were built in a scratch copy and run on the
bench, and neither was committed:

.. list-table::
   :header-rows: 1

   * - Run
     - main
     - extra cycle, new quad counted in every slice
     - extra cycle, new quad left out of the window depth and run checks
   * - workload seed 1, quads per 1000 cycles
     - 3701
     - 3007
     - 3393
   * - workload seed 1, longest hit
     - 10
     - 12 (2 errors)
     - 10
   * - one_slice seed 3
     - pass
     - pass
     - 12-cycle hits, fail
   * - stall seed 4
     - pass
     - pass
     - pass

Both miss the locked goals of 11 cycles and 3950 quads per 1000 cycles by more
than the other way costs at synthesis, where the hash lengthened the port
register's worst path by 29.8 ps (126.9 to 97.1 ps of slack without wires), so
the hash was first kept in the same cycle. It was withdrawn after the
placements below.

Results
-------

The trial RTL of commit ``eb4130f`` (both changes) was synthesized and placed with ``make top-place`` and
``make top-report`` on three threads (42.6 minutes to the placed database),
on ``slice-8``'s final abstract. ``top-9`` was placed on early views written
from the slice's clock-tree database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-9``
     - main, same views
     - This run
   * - worst placed setup slack
     - -130.6 ps
     - -75.8 ps
     - -128.1 ps
   * - placed TNS
     - -12,075.8 ps
     - -3,363.2 ps
     - -74,075.0 ps
   * - worst path
     - ``q3_req_data[16]`` to ``port_slice[2]``
     - ``q0_rsp_ready`` to ``spare_valid_q``
     - ``q0_rsp_ready`` to the head register ``rsp_data[89]``
   * - request pins to the first register
     - -130.6 ps
     - -0.7 ps (``port_slice[0]``)
     - +15.9 ps
   * - ``rsp_ready`` to the first register or enable
     - -21.2 ps (``rsp_valid``), -18.1 ps (gate enable), ideal clocks
     - -75.8 ps (spare valid), -57.9 ps (``rsp_valid``), -56.6 ps (gate
       enable)
     - -128.1 ps (head data), -88.5 ps (spare valid), -65.1 ps (``rsp_valid``)
   * - port register to ``req_ready``
     - -64.1 ps from ``port_slice``
     - -52.9 ps from ``port_slice``
     - -117.0 ps through the hash
   * - setup at the trial global route
     - -120.3 ps
     - not run
     - -198.9 ps, TNS -151,245.5 ps, no overflow
   * - placed hold, ideal clocks
     - -27.8 ps
     - -30.4 ps
     - -29.9 ps
   * - cells
     - 45,478 synthesized, 49,774 placed
     - 45,686 synthesized
     - 45,982 synthesized (8,600 flops), 50,954 placed
   * - bench
     - 12 of 12
     - 12 of 12, 3701 quads per 1000 cycles, longest hit 10
     - 12 of 12 top, 11 of 11 slice, 3701 quads per 1000 cycles, longest hit
       10, top coverage 99.4% lines and 98.3% branches
   * - top mutants
     - 26 of 30, control 20 of 20 (``bench-5``)
     - not run
     - 26 of 30 (86.7%), control 100%, the same four survivors

In this run the request paths are met and the head's hold mux is the worst
path. Synthesis makes the enable (``rsp_ready`` or an empty head) in an
``OR2`` ahead of the 112 muxes, and merges the zero fill of invalid pixels
into them, so the wire from the pin is followed by a gate of fanout 18, a
buffer and two more gates::

   180.7  953.5 v place22268/Y (BUFx12f_ASAP7_75t_SL)
    58.1 1011.6 v _72365_/Y (OR2x4_ASAP7_75t_SL)       fanout 18
    51.1 1062.6 v place20510/Y (BUFx3_ASAP7_75t_SL)
    40.3 1102.9 v _72691_/Y (AND3x1_ASAP7_75t_R)
    31.7 1134.6 v place15590/Y (BUFx6f_ASAP7_75t_L)
    45.4 1180.0 v _72692_/Y (AO21x1_ASAP7_75t_R)
                -128.1 slack (VIOLATED)

The RTL cannot hold ``rsp_ready`` at the mux select alone, because Yosys
forms the enable of every register with a feedback mux, with or without a
``keep`` attribute (tried on a small case). The flow's placed repair stopped
at -125.5 ps on 2,000 passes. The gate enable that it replaces was
clocked about 200 ps before the mean arrival in ``top-9``'s tree, and the
head registers are clocked near it, but this run built no tree to show the
difference.

Of the TNS, the allocator's claim bus payload registers take -35,148 ps (655
endpoints), the head registers -18,242 ps (417) and the quad outputs -7,850 ps
(171). The payload paths run from the port register through the hash and the
allocator's selects.

Main's RTL was then placed with the same flow on the same abstract, from a
copy of commit ``9b4976d`` in the build folder (40.7 minutes), and read with
placement parasitics only. There the request pins meet their slice registers
(-0.7 ps), and the payload registers take only -337.7 ps, so ``top-9``'s
-130.6 ps came mostly from its early slice views. On the same views the
hash behind the port register is a loss: the input paths gain about 17 ps,
and the port register's paths through the hash lose 64 ps and most of the
TNS. That change was therefore withdrawn (the window, admission comment and
plan text are those of main again). The hold mux stays, because the gate
enable that it replaces sits at -56.6 ps already with ideal clocks and was
clocked about 200 ps before the mean arrival in ``top-9``'s tree, while the
hold mux costs about 50 ps against the spare valid path at placement. The
branch's RTL, main with the hold mux alone, was not placed.

Not done
--------

Clock tree, routing and sign-off timing were not run, so the removed gate
enable has no figure after the tree. The branch's final RTL (main with the
hold mux) was not placed. Its bench passes (12 of 12 at the top, 11 of 11 at the slice,
3701 quads per 1000 cycles, longest hit 10, coverage 99.4% lines and 98.3%
branches) and it synthesizes to 46,149 cells, 463 more than main, which are
the head registers' hold muxes. The hold mux is left open at -128.1 ps in the run
above, since synthesis forms its enable ahead of the 112 muxes. The bench
(``make bench``) and the top's mutants (``signoff run signoff/afu_top.toml
--only mutants``, 20.7 minutes on three cores) of the table were run on the
RTL of commit ``0064ca0``, whose netlist equals that of ``eb4130f``. After the
withdrawal the mutants were run again on the branch's RTL and pass at 26 of
30 (86.7%), control 100% (19.0 minutes).
