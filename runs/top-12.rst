top-12: port gates held beside the port registers, a placement trial
=====================================================================

In ``top-11`` the inverter between ``q0_req_ready``'s register and its pin
stood 130 um into the spine, beside the register's other loads, so the port
path ran into the spine and back. This trial held every buffer and inverter
that ``top-11``'s placement stage passes on the way from a quad or shading
port to its register beside that register as well, through global placement
(1,427 cells held, against 902 registers). It placed the RTL and views of
``top-11`` with the flow of commit ``7cf21a9``, five threads, 38 minutes, and
``make top-report``::

   worst slack max -84.52
   tns max -33402.52
   worst slack min -37.25
   cells: 52220 (L 15955, R 30065, SL 6200), slvt 11.9%

against -86.69 ps and -11,880 ps in ``top-11``. The ready outputs improved
(``q0_req_ready`` -48.1 ps against -86.7 ps, ``q1_req_ready`` -71.7 ps), but
the response head's data registers became the worst endpoints, through
``rsp_ready`` (``rsp_data[4]`` -84.5 ps). The trial
global route of the report gave -205.9 ps (TNS -91,375 ps) against -166.0 ps.
The change was reverted. A variant that held the gates of output ports only
(run ``top-13``, same views and threads) held the same 1,427 cells and gave
the same report to the last digit, so every gate held here stood between a
register and an output. Why holding them cost the ``rsp_ready`` paths into
the head registers was not traced.
