eco-bench-1: the rate check's model and bench
=============================================

Revision B adds ``RATE_CHECK`` (``CONTROL`` bit 1). While it is set, a hit
also needs a stored rate at least as fine as the quad's finest requested rate,
a coarse tile is shaded again, and every requester of a filled entry is looked
up again at the entry's wanted rate (interface specification of revision B,
sections Rate check, Miss and merge, Shading request and completion, and
Configuration registers). The model and bench changes are held in
``eco/bench.patch``, which ``make eco-src`` applies after ``eco/rtl.patch`` to
the copy in ``build/eco/src``. The model and bench of revision A in ``model/``
and ``tb/`` are unchanged.

Model
-----

A change of ``RATE_CHECK`` waits for a drained unit, so each quad keeps the
value that was in force when it was taken. The model follows every ``CONTROL``
write and gives a quad taken while such a write is in progress either value.
A main reset clears it. For a quad taken with the check set:

* no answer is allowed at a rate coarser on either axis than the quad's
  finest requested rate, whether it comes from a tag or from an entry,
* a shading request for a key that the model says must hit is accepted only
  when an open quad under the check carries a rate finer than the key's latest
  fill on one axis,
* a completion with status 0 lets every requester of its entry carry the
  wanted rate into its next lookup, as after a failed completion. A quad taken
  up to 100 cycles after the completion may still merge before the tag is
  filled (the completion queue alone can hold it 68 cycles), so its rate joins
  the wanted rate too.

Bench
-----

The scheduler model keeps the requested ``rate_x`` while the check may be set,
where it otherwise shades keys with bit 0 set one step coarser along x. The
specification requires a scheduler to shade at the requested rate or finer
under the check. The finer ``rate_y`` of keys with bit 5 set is kept, so fills
finer than asked still occur. A tag clear carries the bit in force, and the
``frames`` run reads bit 1 back after writing ``0xfffffffe`` and then clears
it.

Two plusargs select the new steps. ``+rate_check=1`` sets the check before a
test's first quad. ``+rates`` adds ``run_rates`` after the test, and
``+test=rates`` runs it alone. ``run_rates`` clears the tags, maps the usual
pages and uses fresh tiles of page 8 (rate 3/3, ``ppage`` 5) that the scheduler
shades at the requested rate. Every answer it names is compared with the exact
response at the given rate, besides the model.

.. list-table::
   :header-rows: 1

   * - Step
     - Expected
   * - check clear, a 0/0 quad on a 2/2 tile
     - answered at 2/2, one request, as in revision A
   * - check set, the same 0/0 quad
     - a second request at 0/0, answered at 0/0
   * - 3/2 tile, then 2/2 and 2/1 quads
     - a request for each, at 2/2 and 2/1, each answered at its own rate
   * - 2/1, 3/1, 2/3 and 3/3 quads on the 2/1 tile, 1/2 on the 0/0 tile
     - hits at the stored rate, no request, latency checked as for any hit
   * - 3/3 miss held, 0/2 and 2/1 quads merging
     - one request while held, then a second at 0/1 after the 3/3 fill, all
       three answered at 0/1
   * - 1/1 miss held, 2/2 and 1/1 quads merging
     - one request, all answered at 1/1
   * - 1/1 miss completed at 2/1
     - a second request at 1/1, answered at 1/1
   * - 3/3 miss of cluster 0 with eight of cluster 2, completed while cluster 2
       holds ``rsp_ready`` low, then a 1/0 quad of cluster 3
     - the 1/0 quad takes a second entry and is answered at 1/0 while cluster 2
       waits
   * - a tag clear with the check set
     - ``CONTROL`` reads 2 afterwards, and a coarse tile is shaded again
   * - ``rst_n`` with the check set
     - ``CONTROL`` reads 0, and a 0/0 quad on a 3/3 tile hits at 3/3
   * - 32 tiles of pages 8 and 24 under quads of random rates from all four
       clusters, the check set and cleared twice in the traffic
     - every quad answered and judged by the model, then a 0/0 quad on each
       tile with the check set answered at 0/0

Run list
--------

The bench already has twelve runs, the most that sign-off allows, so the
steps join an existing run. In the design descriptions of both revision B
levels (``designs/afu_top_eco.json`` and ``designs/afu_slice_eco.json``)
``+test=random +seed=9`` becomes ``+test=random +seed=9 +rate_check=1
+rates``. The random traffic, evictions, failed completions, page writes,
epoch changes and clear of that run are then judged under the check, and the
eleven other runs check that revision B with the check clear answers as
revision A. The runs below used copies of those files, changed in this way,
outside the repository. The committed descriptions still list the plain
``random`` run.

Results
-------

The patched copy was made by ``make eco-src`` from the ECO's RTL patch of
commit ``1ff0a70`` and ``eco/bench.patch`` of commit ``f4e7727``. It was
checked with ``signoff run signoff/afu_top_eco.toml -j 1 --only
design,bench,coverage``, then ``--only mutants``, and with ``signoff run
signoff/afu_slice_eco.toml -j 1 --only design,bench,coverage``, each pinned to
one core that another job shared.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A (``afu_top``, ``--only design,bench``)
     - Revision B (``afu_top_eco``)
   * - design
     - pass, 14 of 14
     - pass, 14 of 14
   * - bench
     - pass, 12 runs
     - pass, 12 runs
   * - coverage, lines and branches
     - not run
     - 99.43% and 98.34%, pass. No line of the ECO is among those missed
   * - ``rtl_simulation_s``
     - 32.5 s
     - 36.3 s
   * - ``random`` run
     - 4,930 cycles, 374 requests, 1.4 s
     - with the check and ``+rates``: 15,047 cycles, 1,267 requests, 4.1 s,
       hits of 6 to 11 cycles
   * - ``bench_quads_per_kcycle``, ``bench_max_hit_cycles``
     - 3701, 10
     - 3701, 10
   * - mutants (``--only mutants``, 98 minutes)
     - 26 of 30 and 20 of 20 (bench-5)
     - 26 of 30 (86.7%, one more proved equivalent) and 20 of 20 (100%),
       pass

At the slice level of revision B (eleven runs, tested as the eight slices of
the top) design, bench and coverage pass, with lines at 99.04% and branches at
98.66%, and no line of the ECO among those missed. Its runs took 46.1 s in
all, against the 40 s that sign-off advises, and sign-off notes it. The same
eleven runs took 33.1 s in the top's run an hour before, so the machine's load
accounts for most of the difference, but the margin is small. The ``random``
run with the check and ``+rates`` takes 2.7 to 3.9 s more than the plain
``random`` run, and the ``+rates`` steps alone about 6,500 cycles of it.

Under the check the random run's 3,600 quads take about 9,300 cycles instead
of 4,930, because every miss sends its requesters through lookup once more and
its random rates cause about three times as many shading requests.

The same bench binary also passes ``+test=rates`` with seeds 1 and 2,
``+test=random +rate_check=1 +rates`` with seed 3 and ``+test=random
+rate_check=1`` with seeds 4 and 5.

The draw follows each expression's text, so it is that of bench-5 except for
one control mutant in the ECO's logic. That mutant inverts
``control_change_q`` at a ``CONTROL`` write, and every run hangs on it. The
four survivors are those of bench-5 (``DROPPED`` saturating at bit 13, a
miss-list word never freed, the drain's ``quiet_q == 4`` for ``target_q``, and
page word bit 21 of slice 6), whose outcomes there still hold. The other
mutants of the ECO's logic that a different seed would draw were not run, and
the planted faults below stand in for them.

Bad inputs
----------

Each new check was seen to fail on a fault planted in a scratch copy of the
patched RTL, outside the repository. The faults were built into one copy and
each was switched on by a plusarg of that copy. Without one, the same build
passes ``+test=rates`` and ``+test=random +rate_check=1``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First lines
   * - ``RATE_CHECK`` held at 0 in the slices
     - ``rates``
     - ``cluster 2 id 2001: response 1400...2001, the rate check expects
       1402...2001`` and ``fine quad on a coarse tile: key 08000 got 1 shading
       requests, expected 2``
   * - the same
     - ``random +rate_check=1``
     - ``cluster 3 id 3010 key 19acf (slice 0 set 46) accepted at 932:
       response ffb4...3010, expected one of: none yet`` (the model alone)
   * - ``RATE_CHECK`` set by the slices' reset
     - ``rates``
     - ``fine quad on a coarse tile after rst_n: key 0800c got 2 shading
       requests, expected 1``
   * - stored ``rate_x`` equal to the request taken as coarser
     - ``rates``, ``random +rate_check=1``
     - ``shading request for key 08000, which is shaded in this frame, filled
       in its set: 08000`` (the must-hit rule under the check)
   * - ``rate_y`` left out of the compare
     - ``rates``
     - ``quad finer along y: key 08002 got 2 shading requests, expected 3``
   * - requesters replayed under the check instead of looked up
     - ``rates``
     - ``cluster 1 id 1004 key 08004 ... expected one of: none yet`` and
       ``no shading request 2 for key 08004 within 2000 cycles``
   * - a filled entry answering lookups under the check
     - ``rates``
     - ``fine quad meeting a filled coarse entry: key 0800e got 1 shading
       requests, expected 2``
   * - a tag clear writing bit 1 of the slices as 0
     - ``rates``
     - ``fine quad on a coarse tile after a clear: key 0800a got 1 shading
       requests, expected 2``
   * - ``CONTROL`` bit 1 read as 0
     - ``rates``, ``frames``
     - ``CONTROL after a write of RATE_CHECK: register 000 reads 00000000,
       expected 00000002`` and ``CONTROL: register 000 reads 00000000, expected
       00000002``

Not run
-------

The slice level's mutation check of revision B was not run, for lack of
time. Gate-level simulation of revision B was not run, since its netlists were
not built here. The committed design descriptions of revision B still list the
plain ``random`` run, so until they carry the plusargs above the ECO's own
checks run none of the new steps.
