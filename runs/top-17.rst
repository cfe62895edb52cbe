top-17: the tree's setup repair on the present RTL, and the global route without GRT-0183
========================================================================================

The top RTL of ``rtl-5`` on ``top-16``'s placement and ``slice-10``'s views,
with the tree stage run again, this time with its setup repair, on two
threads. The global route stage was rewritten for the router error of
``top-16`` and started, then stopped during its pin access (two threads) so
that ``top-18``, the same stage on a spread placement, could have the cores.

Setup repair after the tree
---------------------------

On ``top-15``'s RTL the setup repair after the tree ran past 800 iterations
without ending and was skipped. On ``rtl-5`` it ends by itself after about 580
iterations (391 s in a trial on the same tree database), because far fewer
endpoints fail (1,442) and it stops once only the port paths are left. The
paths it kept trading in the verbose log are the same few: ``port_slice`` of
the issue windows and the response heads' ``rsp_data``, each swinging between
-97 and -136 ps while the repair tried its moves on them and went back to the
best state (columns cut after the area)::

   120* | ... | -97.249 | -250905.2 | -42659.4 | 1445 | gen_window[0].u_window.port_slice[2]
   130* | ... | -132.949 | -250950.9 | -46589.7 | 1445 | gen_response[0].u_fifo.rsp_data[14]
   146* | ... | -97.249 | -250905.2 | -42659.4 | 1445 | gen_window[0].u_window.port_slice[2]
   final | ... | -112.157 | -249819.3 | -32533.3 | 881 | gen_window[0].u_window.port_slice[2]

None of the moves can shorten those paths. The worst of them, read on the
trial's database, is the request port's wire and the key hash::

   720.0  1410.6 v input external delay (reference register at 690.6 ps, late)
   127.6  1576.6 v 160 um of wire from the port buffer at the pin
    63.0  1639.7 v place17571/Y (BUFx12f_ASAP7_75t_SL)
   103.0  1757.9 ^ three XNOR2 levels of the key hash
          1759.5 ^ gen_window[0].u_window.port_slice[2]/D (clocked at 593.5 ps, early)
  -112.2   slack (VIOLATED)

The tree's insertion of about 650 ps costs every port path about 65 ps in the
5% derates (late reference, early capture) and the leaves another 30 ps of
skew, so a port path has about 230 ps for its wire and logic. That is the
reason for ``rtl-7``, which takes the hash and ``rsp_ready``'s fan-out off the
port paths.

.. list-table::
   :header-rows: 1

   * - SS, propagated clocks, placement wires
     - ``top-16`` (no setup repair)
     - ``top-17``
   * - after the setup repair
     - not run
     - -110.4 ps, -31,501 ps (880 endpoints)
   * - tree stage's end (hold repair and legalizing)
     - -121.6 ps, -49,228 ps, hold +12.5 ps
     - -117.3 ps, -38,495 ps, hold +12.5 ps
   * - hold buffers
     - 5,057
     - 5,062

Global route stage
------------------

The slew repair of ``top-16``'s global route stopped with GRT-0183 on a net
that the repair had just made. A trial that caught the error showed the net::

   net24632: wire24628 (BUFx12f_ASAP7_75t_R) at (260.9, 198.2) um, in the spine
             -> output17969/A (BUFx4_ASAP7_75t_SL) at (244.9, 0.5) um, a south port buffer

and a fresh global route of the same database, repair and all, routed it
without error (``global_route`` status 0), so the fault lies in the repair's
incremental route of new nets, not in the net. The stage now repairs slew and
capacitance on placement wires first (20% margin), legalizes, and then makes
its global route afresh; only the timing repairs use the incremental route.
``top-18`` ran that stage through. ``TOP_NO_REPAIR`` and
``TOP_NO_SETUP_REPAIR`` no longer apply to the global route stage.
