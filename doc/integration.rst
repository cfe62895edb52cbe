Integration notes
=================

hornfels-afu is delivered as one hard block, ``afu_top``, which contains eight
placed copies of the hard block ``afu_slice``. This chapter gives what the SoC
needs around it. The ports and their behaviour are in the interface
specification.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - ``q<c>_req_*`` and ``q<c>_rsp_*``, grouped by cluster, cluster 0 at the
       west
   * - north
     - ``sh_req_*``, ``sh_cpl_*``, and ``clk`` at the centre
   * - west
     - ``apb_*``, ``pclk``, ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``,
       ``scan_in[35:0]``, ``scan_out[35:0]``

Signals use M2 to M7. M8 and M9 carry the power mesh.

Timing at the boundary
----------------------

The quad ports take 720 ps of the 1.111 ns period outside the block on both
input and output, the shading and completion ports 500 ps, and the APB ports
half the ``pclk`` period. Port delays count from the mean clock arrival at the
port registers. Every port is timed with a ``BUFx2_ASAP7_75t_L`` driver and a
5 fF load.

Power
-----

The block is fed on its M9 straps. Sign-off's IR analysis stands the SoC's
bumps in by a checkerboard of VDD and VSS bumps of 16 um on a square lattice
centred on the die, each rail's bumps 50 um apart in x and y, every bump
feeding the M9 straps of its net beneath it along the pad's 16 um. The static drop budget of 3% per
rail is shared as 2% in the top and 1% inside each slice. The SRAM macros are
taken at 4 mW for each tag way, 3 mW for the page table and 5 mW for the miss
list.

Resets and the scheduler
------------------------

Both resets are asserted asynchronously and must stay low for at least 40 ns
with both clocks running. After a main reset the unit holds no shading
credits: the scheduler must return them by ``sh_req_credit`` pulses starting no
earlier than 8 ``clk`` cycles after ``rst_n`` rises, and it must not send a
completion for a request taken before the reset. Software programs the page
table once ``q<c>_req_ready`` has risen after the tag and page clear.

Test
----

In scan shift mode ``test_mode`` and ``scan_en`` are held at 1 and both clocks
run at 10 ns. ``test_mode`` bypasses both reset synchronizers. There are 36
chains: four in each slice and four in the top, of which chain 35 holds the
``pclk`` flops.
