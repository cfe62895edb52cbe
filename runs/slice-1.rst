slice-1: first placement of the slice
=====================================

The first synthesis of the complete slice gave 27,446 cells (5,106 flops,
76 clock gates) and 5,830 um2 including 2,132 um2 of macros, against the plan's
26,000 cells at 32 pending-miss entries. The floorplan sized the core to
75.6 by 151.2 um at 51.4% starting utilization.

Placed timing at SS missed by 144.6 ps with about 1,300 failing endpoints, 1,145
of them in the pending-miss table::

   Startpoint: rp_gnt[1] (input port clocked by clk)
   Endpoint: u_pmt.g_entry[26].u_entry.head[24]$_DFFE_PP_
     722.2  722.2 v input external delay
    ...
    1186.0 data arrival time
    1041.4 data required time
    -144.6 slack (VIOLATED)

The replay grant from the top arrives at 65% of the cycle and still popped a
replay queue, changed the walker's room check and reached the list head of
every pending-miss entry in the same cycle. Likewise ``sh_req_ready`` drove the
entry's request select, ``rp_req`` was combinational, and ``in_ready`` had no
register at the port. The slice RTL was changed so that every input from the top
feeds at most a register or a select into a register, and every output to the
top comes from a register.

Flow changes measured on the same RTL:

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS (ps)
     - TNS (ps)
   * - first placement
     - -144.6
     - -140,358
   * - synthesis buffers removed at the floorplan, last electrical repair
     - -131.4
     - -110,070
   * - scan flops allowed to be resized
     - -129.4
     - -107,556
   * - 30% repair margins and two timing passes (rejected)
     - -185.5
     - -176,699
