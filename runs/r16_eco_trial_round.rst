..
   ---------------------------------------------------------------------------
   r16_eco_trial_round.rst   Trial ECO route round on the v1.0 database
   ---------------------------------------------------------------------------

==============================================
r16: trial ECO route round on v1.0's database
==============================================

1 Round
=======

Release 1.1 adds its stall counters to the routed v1.0 database before fill
(``5_3_eco.odb`` of r15), with every start cell in place, and routes only
what changed. One round is ``eco/eco_round.tcl``, run by ``make eco-trial``
on a copy of that database. It reads the kit views and the database with
the routing layers, layer adjustments, padding and barred cells of
``flow/route.tcl``, opens ``global_route -start_incremental``, sources the
edit file, locks every start cell, legalizes the new and resized cells and
checks that no start cell moved. It then destroys the wires of every dirty
net, closes the incremental global route, routes the nets without wires
with the main route's detailed-route settings, and writes the database. No
extraction runs in the round. It stops with an error on a filled input, a
moved start cell, global-route overflow or a router violation.

The nets without wires are routed in a scratch session from the patched
DEF (``eco/route_window.py``). The window is the guides of the nets to
route, widened by 10 um. A net whose wiring lies wholly inside the guides
widened by 1 um keeps its wire as a regular net, which the router checks
and may move. Any other net with wiring in the window keeps its shapes there
as special wires, which the router treats as fixed, and every other net is
special without wires. The wires of the routed nets, and of any held net
that the router changed, are copied back into the patched database,
patches included. A held net that the router finds without pin access
(DRT-1231) loses its wire and is routed again in a second run.

``make eco-trial-timing`` times the input and the result on the flow's own
extraction, each in a session of its own, and ``make eco-round-selftest``
runs the round on a filled database and on edits that move a start cell.

The trial patch (``eco/trial_round/trial_edits.tcl``) adds three
``BUFx2_ASAP7_75t_R`` and moves one load, so the function is unchanged. The
nets were picked with at least 90 ps of setup and 60 ps of hold slack
through their drivers, as the table below lists.

=================  ==========  =====  ==================================================
Net                Pin span    Loads  Edit
=================  ==========  =====  ==================================================
``_023366_``       0.9 um      2      buffer at the driver
``_015445_``       10.9 um     4      one load buffered, ``_084604_/B2`` moved to the copy
``_054649_``       58.7 um     3      buffer halfway, at (77.1, 56.7) um
=================  ==========  =====  ==================================================

2 Cause of the r10 and r12 failures
===================================

Both failed ECO stages extracted the routed database in their own session
before routing it again. r10's stage (``flow/eco.tcl`` at 1ce5e87) ran
``extract_parasitics`` first, then the repair inside ``global_route
-start_incremental`` and ``-end_incremental``, then ``detailed_route``. The
second attempt (abf0994) ran ``extract_routed_parasitics`` first, then the
repair, destroyed the touched nets' wires and ran ``detailed_route`` with no
global route at all, and it failed the same way (1,453,482 violations in its
first iteration). The global router is therefore not what the two failures
share. The extraction is. It rewrites the wire of every net held in memory
and drops the router's patches, which r12's sign-off run showed on a
database written after it (18,224 V1 enclosure and 7,329 M3 corner-spacing
markers). On r15's database the wiring was counted before and after one
extraction in the same session
(``tests/cases/eco_round/extraction_wires.py``):

.. code-block:: text

   before extraction  nets    86490  patches   161478  opcodes    6049341
   after extraction   nets    86490  patches        0  opcodes    2634159

The detailed router routes only the nets without wires in its first
iteration and rips up wired nets only around the violations it finds
(attempt 6 below moved 20 of them). Both failed routes therefore started
with all the patches of the die missing, where the trial starts with six
unrouted nets. How that became 3.2 and 1.5 million markers in the router's
count was not reproduced (section 4). The round never extracts, and its
database is written before any timing session reads it.

The other suspects were checked against this trial and the two scripts.

- Every net dirty. On r15's database read from disk, whose 86,490 routed
  nets all carry guides, the incremental global route rerouted exactly the
  six nets of the patch (``GRT-0009 rerouting 6 nets``) with no overflow,
  and afterwards exactly those six nets had no wires. Only the edits ran
  inside the incremental pass. r10 ran ``repair_timing`` there, and
  abf0994's notes record that thousands of nets lost their wires in it, so
  the resizer's trial moves, which the router's callbacks see as edits, are
  the likely source of r10's dirty nets and its GRT-0116 congestion. That
  was not reproduced here.
- Routing settings. Both scripts set the main route's routing layers and
  ran ``detailed_route`` with the main route's options, so pin access was
  computed as in the main route. r10's stage set no global-route layer
  adjustments, which leaves more capacity, not less. The round now sets all
  of them as ``flow/route.tcl`` does.
- Wires left on nets with new guides, and the filled database. Both scripts
  destroyed the touched nets' wires and read ``5_route.odb``, before fill.
  The round refuses a database that holds fill.

A detailed route of the whole routed block also costs memory however small
the patch. On r15's database with the trial's six nets, the router skipped
every wired net and still swept the whole die in its first iteration:
23.9 GB at 20% of it with no violation (26.5 GB resident), where r10's
stopped at 38 GB at 80%. The round therefore routes in a window (section 1).

3 Trial
=======

Every attempt ran ``make eco-trial`` on a copy of r15's ``5_3_eco.odb``,
with five threads up to attempt 4 and two from attempt 5, after the host
had suspended attempt 4. The edits, legalization and global route
were the same in each: three cells placed, none of the 89,662 start cells
moved, six dirty nets (three wires destroyed, three new nets), six nets
rerouted globally with no overflow and 81 um of global wire.

.. code-block:: text

   [INFO FLW-0178] 3 new or resized cells legalized, no start cell moved
   [INFO FLW-0180] 6 dirty nets, 3 wires destroyed
   [INFO GRT-0009] rerouting 6 nets.
   Total          2556943           129            0.01%             0 /  0 /  0
   [INFO FLW-0184] 6 nets without wires go to the detailed router

The detailed route was tried six ways, as the table below shows (wall time
and peak memory of the whole round from ``/usr/bin/time``).

=======  ============================================  =======================  ==============  ==========
Attempt  Detailed route                                Violations by iteration  Wall, memory    Result
=======  ============================================  =======================  ==============  ==========
1        whole block in place                          0 at 20% of iteration 0  stopped         26.5 GB
2        window, 86,721 nets special (219,486 shapes)  14, 0                    182 s, 4.1 GB   1 marker
3        window, 12,585 nets regular                   50, 33, stopped          1,089 s, 18 GB  DRT-1231
4        window, 8,501 regular, 4,084 special          --                       stopped         suspended
5        window, 569 regular, 12,016 special           34, 0                    --              copy
6        as 5, copy fixed                              34, 14, 15, 0            653 s, 3.5 GB   3 markers
=======  ============================================  =======================  ==============  ==========

Attempt 1 spent 4 min 15 s on pin access over 57,830 instance groups and
reached 13.9 GB at 10% and 23.9 GB at 20% of its first iteration, still with
no violation, and was stopped to stay within the run's memory budget.
Attempt 2 routed clean in the router's view, but the sign-off routing check
found one marker that the router had not checked against a special wire:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 467 s
        fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _014576_ and _015445_ at 166.046 37.665 um

Attempt 3 kept every net with wiring in the window as a regular net, so its
iterations swept half the die (8.5 min each at 17 GB), and in its third
iteration it stopped on two scan pins of held nets, as the sign-off
command's closing notes describe for ECO routes on ASAP7:

.. code-block:: text

   [ERROR DRT-1231] Pin u_queue_vec.g_bank_write\[1\].g_source_tag\[4\].tag\[9\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_rename.u_reader_counts.count\[521\]$_DFF_P_/SE does not have access point

Attempt 4 held as regular only the nets wholly inside the window. Its
process was suspended by the host during pin access and was ended after
15 minutes. Attempt 5 held as regular only the nets wholly inside the
guides widened by 1 um. It routed clean in two iterations and moved 20 of
its 569 regular nets, but the copy back stopped on a point extension, whose
accessor the Python binding cannot call; the copy now reads it from the
wire's own data. Attempt 6 is attempt 5 with that fix.

Attempt 6, at fb6adf3 with two threads, routed the six nets to no router
violation in four iterations and moved 20 of the 569 regular nets near them, so 26 wires were
copied back. Its scratch router peaked at 3.4 GB.

.. code-block:: text

   [INFO FLW-0198] near the patch 569 nets keep their wires and 12016 are held by 213563 special shapes; 74136 nets are left out
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0200] the router changed 20 of the 569 held nets
   [INFO FLW-0190] ECO round clean: 6 nets routed, written to build/eco_trial/5_4_eco_trial.odb

The flow's own extraction and timing (``eco/eco_timing.tcl``, run by hand
with one thread as ``make eco-trial-timing`` runs it) give the slacks below,
in ps. The worst paths do not pass through the patch, and hold endpoints
near it moved by 0.01 ps.

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
Setup, SS                   +16.1       +16.1
Hold, SS                    +23.2       +23.2
Hold, FF                    +7.1        +7.1
Unannotated drivers         452         452
Cells                       85,400      85,403
==========================  ==========  ==========

``signoff run --only routing`` on the result, with a scratch configuration
that includes the project's limits and names the trial database and r15's
netlist and GDS, failed (908 s at two threads, 10.4 GB). Opens, shorts and
pins passed. All three markers are corner spacing between a new or moved
wire and a net held as special shapes, the rule that the router does not
check against special wires, so the round's own count was zero:

.. code-block:: text

   FAIL  routing      4 of 6 items passed, 908 s
        fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _014576_ and _015445_ at 166.046 37.701 um
        fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: _052398_ and eco_trial_long9997 at 106.191 56.868 um, _059376_ and _060110_ at 92.943 57.072 um

The trial round is therefore not clean. The next round should check the
window in the patched database with every net regular (the router's
``check_drc`` over the window's boxes) and fail on any marker, and should
route the nets named in a marker again as regular nets, as attempt 3 did
for all of them but only for those few.

The picture shows the trial database with the three buffers ringed in red
(``eco/eco_picture.py``).

.. image:: pictures/r16_eco_trial.png

The fallback planned after three failed attempts, a fresh global and
detailed route of every net with the placement fixed, was not run. The main
route's detailed route alone peaked at 27.7 GB (31.3 GB resident, r15's
``5_2_route`` at twelve threads), above the run's memory budget of 20 GB,
and attempt 1 showed that fewer threads do not lower it.

4 Not run or not checked
========================

- The router's violation count after an extraction was not reproduced. The
  in-place route that r10 ran does not fit the memory budget, and the
  cut-down case that rebuilds it on a window
  (``tests/cases/eco_round/extraction_window.py``) was written but not run.
  The cause in section 2 rests on the wiring counts, the two scripts and
  r12's sign-off markers.
- The resizer inside the incremental global route, the likely source of
  r10's thousands of dirty nets, was not tried.
- Nets held as special wires are not checked for corner spacing by the
  router (attempts 2 and 6), and the round has no check of its own that
  sees it. The three markers of attempt 6 are open, and only the sign-off
  routing check on the whole block finds them.
- The round's checks of global-route overflow and router violations have
  not been seen to fail, and the violation check missed the markers above. ``make eco-round-selftest`` shows the filled-input
  and moved-cell checks failing on their cases (FLW-0173 on r15's
  ``6_final.odb``, FLW-0177 on ``_080772_`` moved one site). Attempt 2's
  marker was caught by the sign-off command only, since the router itself
  reported none.
- DRC, LVS, antenna and timing sign-off of the trial database were not run;
  only ``--only routing``. The trial database is not a release candidate.
