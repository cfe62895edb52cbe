top-7: top assertions after the first reset, and the workload rate
===================================================================

Gate-level start
----------------

Every gate-level run of the slice failed at time 0 from random and all-ones
starts, first on the ``cfg_done`` check of ``afu_top_regs`` and then on the
count checks of ``afu_admission``::

   [0] %Error: afu_admission.sv:239: Assertion failed in afu_top_tb.dut.u_admission.unnamedblk20

Every immediate assertion of the top was gated by the top's reset, which is
registered behind the reset synchronizer. Those flops hold their random start
until the first edges of ``clk``, so the gate could read high while the pin was
still low and no reset had acted. Each check now also requires the ``rst_n``
pin to be high. The pin is low from time 0, and once it rises the synchronized
reset stays low for the two synchronizer flops and the register after them, so
no check runs before every flop it reads has been reset.

The pin is read as ``afu_top.rst_n`` inside the assertion expressions only.
Synthesis keeps every top module whole and rejects that reference in ordinary
code ("hierarchical reference across preserved module boundary"). Two other
forms were tried and dropped, because synthesis gave a different netlist with
the same logic. A flag flop set during reset and read only by the checks
changed the cell count from 45,478 to 45,951, and a port that carried the pin
into each module gave 46,242, even with its line numbers kept. Both change
only internal names, and Yosys is sensitive to them.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells (``make top-synth``)
     - Sign-off bench
     - Slice netlist, ones and three random starts
   * - before
     - 45,478
     - 11 of 11 pass
     - 33 of 44 fail at time 0 (all ones, seeds 1 and 2)
   * - after
     - 45,478 (``synth.v`` byte-identical)
     - 11 of 11 pass, 3701, longest hit 10
     - 44 of 44 pass

The gate-level runs used the final slice netlist of ``slice-6`` with the
sign-off bench, built outside the sign-off tool with its Verilator options and
started with ``+verilator+rand+reset+1`` and ``+verilator+rand+reset+2`` with
seeds 1 to 3. The figures before the fix come from the earlier sign-off run on
that netlist, whose top RTL predates ``top-5``. Its runs from seed 3 passed the
start, and one of them failed later on the 12-cycle hit that ``top-5`` fixed.

Workload rate
-------------

The rate stays at 3701 quads per 1000 cycles on seed 1. Trials on the bench
binary, each with one admission rule switched off and unsound as a design,
show that the pending-miss pool does not set the rate on this seed:

.. list-table::
   :header-rows: 1

   * - Admission trial, seed 1
     - Quads per 1000 cycles
     - Longest hit
   * - committed RTL
     - 3701
     - 10
   * - no cluster cap of 12
     - 3701
     - 10
   * - no pool of 32 (its count check taken out)
     - 3646
     - 9
   * - no run check for one slice
     - 3690
     - 12
   * - no depth check of six
     - 3701
     - 10

Without the pool a slice holds 33 quads at 787 ns, so the limit is reached, but it holds back quads that would otherwise stand in a deep slice
and close other ports, and the rate falls. Counting merged quads is therefore
not what keeps the workload below 3950. The remaining closes are the window
room, the answer store and the slices' own ``in_ready``, which were not
measured. No RTL change to the rate was made.

Not met or not run
------------------

The rate goal of 3950 is not met. Workload seeds 2 to 31 and stall seeds 1 to
20 were not rerun, because the netlist did not change. The gate-level runs
were not taken through ``signoff run``, and the top's own netlist was not
simulated. The lint of a single top module now fails on the reference to
``afu_top``. The lint of ``afu_top`` and the sign-off design check pass.
