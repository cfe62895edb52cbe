top-22: the top of ``rtl-8`` on ``slice-12``
=============================================

The top RTL of ``rtl-8`` through the top flow as committed after it, from
synthesis: the slice of ``slice-12`` in its frozen outline, port wires kept
out of the channels' M3 and M5 at global route, a buffer at each slice clock
pin with the spine balanced against the slice views' insertion
(``runs/sdc-3.rst``), and the repair on the extracted route without x2 and x3
buffers. Placement ran on the slice's views from its tree database (the
outline and pins are those of the final views), the tree and everything after
it on the final views. Synthesis to the tree ran on two to four threads, the
global route on four, the detailed route on ten.

Through the global route
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     -
     -
     -
     - 46,897 cells, 42,043 of them logic cells (sign-off's ceiling 42,000)
   * - placement
     -
     -
     -
     - 50,968 cells
   * - tree, repaired
     - -136.4
     - -30,858.7
     - +0.2
     - 7 delay buffers on the spine's register trunk; 6 hold buffers; 1,012
       scan links between leaf buffers
   * - global route, before its repair
     - -64.9
     - -13,928.8
     - -26.8
     - no overflow; M2 20.9%, M3 31.2%, M4 21.8%, M5 19.4%, M6 15.4%, M7 8.1%
   * - global route, repaired
     - -63.0
     - -8,697.0
     - +15.0
     - 18 buffers, 30 hold buffers; 54,208 cells

The slice clock pins see an edge of 26.2 to 26.4 ps at SS and 15.8 to 16.0 ps
at FF after the tree, against the 40 and 25 ps that the views assume, and the
flow's check passes. Against the final views (mean insertion 273.9 ps at SS
and 165.8 ps at FF behind the pin) the slices' registers stand 5.1 ps early at
SS and 19.6 ps late at FF against the spine's, balanced on their mean.

M7 carries 8.1% of its capacity against 5.4% in ``top-20``, since the port
wires that crossed the slice rows in the channels on M3 and M5 now take M7.
Setup at global route is 25.7 ps worse than ``top-20``'s after its repair
(-37.3 ps), on other RTL and slice views, and was not traced further here.

Detailed route and extraction
-----------------------------

The detailed route ended with no marker after seven passes, 41 minutes 37
seconds on ten threads, 22.7 GB at most (``top-20``: 1 hour 19 minutes on
eight)::

   pass      0        1       2      3    4    5   6
   top-20    17,120                                   0 after pass 6
   top-22    17,125   2,636   1,737  69   17   17  0

Extraction of the route puts setup at -118.4 ps at SS (TNS -33,337 ps) with
hold met (+2.5 ps), against -122.0 ps in ``top-20``, so closing the channels'
M3 and M5 did not by itself recover the loss from the global route's
estimate. The worst paths now start at ``q1_rsp_ready`` and end at the
response heads' data registers of cluster 1 (``rtl-7`` found the same class at
placement), and the outputs from the heads follow at -82.2 ps::

   q1_rsp_ready (in)             720.0 ps outside, counted from the mean register arrival (614.4 ps)
   wire4899, rebuffer21828        72.4
   _76873_/Y (OR2x6)              90.2   head enable
   rebuffer20990, place18547      53.2
   _77245_/Y (OA211x2)            68.2   hold select, 17.3 fF
   ...
   gen_response[1].u_fifo.rsp_data[4]                  -118.4 ps The repair on the extracted route, without x2 and x3 buffers,
buffered 267 nets with 36 buffers, added 4 hold buffers and swapped 3 drivers,
and its estimate before routing its 1,984 touched nets again is setup
-57.6 ps at SS at the response heads' data registers of cluster 1, with hold
met and every asynchronous reset path met.

The tree's database (``cts.odb``) was removed when a later rerun of the tree
stage, started by a changed time stamp of the views, was stopped. The
global-route and route databases come from it and are kept. The views that the
tree read and the final views differ by 0.1 ps of insertion at FF (the
slice's repair before and after it could add hold buffers).

Repair on the extracted route, and the final stage
--------------------------------------------------

The touched nets and those beside every changed cell (1,984 nets) routed
again to no marker in seven passes (6,698, 368, 97, ..., 9, 0). The final
stage's own extraction then reads::

   setup slow: wns -262.9 ps, tns -32569.7 ps
   setup fast: wns 31.2 ps, tns 0.0 ps
   hold slow: wns 16.1 ps, tns 0.0 ps
   hold fast: wns 2.2 ps, tns 0.0 ps
   clock slow: insertion mean 560.8 ps, min 530.9 ps, max 595.6 ps, spread 64.8 ps over 8542 registers
   cells 54269 (without taps and fill): LVT 17618, RVT 28558, SLVT 8093 (14.9%)

The worst endpoint sits behind a hold buffer that the repair added on a
request data input, whose net the new route lengthened::

   q3_req_data[31] (in)          1344.3
   wire22354/Y (BUFx6f)          1433.3
   hold22407/Y (HB4xp67)  21.0 fF, 490.7 ps slew, 331.8 ps
   gen_window[3].u_window.port_payload_q[15]/D          -262.9 ps

The next endpoints are the response heads' data registers at -139.9 ps, and
155 pins break the slew limit at SS, most of them output port buffers behind
long port wires (worst 542.8 ps against 320 ps). So the repair stage on the
extracted route makes the top worse for the second time (``top-20``: -312.5
ps behind a ``BUFx2``): it sizes its buffers on the routed wires, and the
route that follows changes those wires. Hold is met at both corners, which
the route alone also met. The sign-off run was not made on this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-20``
     - ``top-22``
   * - setup after extraction, route alone (ps)
     - -122.0
     - -118.4
   * - setup after the repair stage (ps)
     - -312.5
     - -262.9 (next -139.9)
   * - hold after the repair stage (ps)
     - -8.3 at SS
     - +16.1 at SS, +2.2 at FF
   * - detailed route
     - 1 h 19 min, eight threads
     - 42 min, ten threads
   * - spine registers' mean insertion (ps)
     - 626.2
     - 560.8
