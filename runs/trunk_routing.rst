===================================================
Runs K1 and K2: clock trunks off Metal4 and Metal5
===================================================

1. Classes
==========

``flow/trunk_classes.py`` sorts every trunk segment off Metal4/Metal5 by what it touches: a
clock pin of the level or of a partition instance (``port``), a tree cell's Metal1 pin with a
rise to Metal4 (``pin_leg``), cell pins joined below Metal4 (``pin_pin``), and pieces that leave
and rejoin the trunk layers with a free double-width track nearby (``detour``) or none
(``congested``). Its totals equal those of ``flow/check_trunk.py`` on every layout read, and it
fails on a layout without trunk nets. The table below gives the segments and their length in um
on the final layouts of R5 (partition), T9 and T12 (top).

=========  ============  ===============  ===============
Class      R5            T9               T12
=========  ============  ===============  ===============
port       1, 0.5        26, 298          28, 349
pin_leg    197, 483      826, 2,527       901, 2,501
pin_pin    19, 64        215, 601         275, 830
detour     1, 4          8, 94            7, 22
congested  0             8, 35            5, 25
total      218 of 1,471  1,083 of 3,354   1,216 of 3,680
=========  ============  ===============  ===============

At the top the ``port`` class is the partition feeds' runs to the partitions' Metal2 clock pins,
up to 90 um on T12. T12 has more trunk nets than T9 (386 against 320), because the balance
buffers of ``runs/clock_balance.rst`` drive tree buffers too.

2. Cause
========

Global routing puts Metal1 to Metal4 guides into every pin's gcell of a trunk net, because the
via stack needs them. Where the Metal4 track that the detailed router takes is not right above
the pin's access point, the sideways step goes on Metal3, or on Metal2 under a Metal5 trunk,
since that costs two vias fewer than a step on Metal5. Two routes of R5's trunk nets alone, with
every other net held back, rule out the other causes. On Metal2 to Metal5 they kept 193
segments off the trunk layers, so congestion is not the cause. On Metal4 and Metal5 only they
had none, with the Metal2 and Metal3 minimum-area landings made as patches of at most 0.20 x
0.57 um, so stacked vias to the Metal1 pins are legal as the router builds them. In that route
the partition's clock pin was reached by a stack inside the Metal2 pin.

3. Trials on the partition
==========================

Each trial started from R5's global route and was judged by ``check_trunk.py`` and the router's
markers, as the following table shows.

===============================================================  ===============  =======  ======================
Trial                                                            Off (seg, um)    Markers  Setup slow, hold fast
===============================================================  ===============  =======  ======================
R5 detailed route, as built                                      221, 555         0        +0.093, -0.021 ns
trunks alone on Metal4/Metal5 in the global-route session        87, 136          0        stopped
trunks alone in a session of their own, then every net           151, 1,494       0        +0.076, -0.018 ns
the same, with the trunks' wiring rewritten as FIXED             0                0        +0.081, -0.020 ns
the same, through the unchanged repair stage                     199, 502         0        +0.080, +0.029 ns
===============================================================  ===============  =======  ======================

The trunk pass has to run in an OpenROAD session of its own, because a second
``detailed_route`` in the same session stopped with DRT-0218. Without FIXED wiring the routing
of every net tore up the trunks and routed parts of them again off their guides. With it the
routed partition had no trunk segment off Metal4/Metal5. The repair stage (``flow/eco.tcl``)
destroyed and rerouted every trunk net in each round, so the legs came back (199 segments),
which run K2 mends.

4. Run K2: the trunks kept through the repair stage
===================================================

K2 rebuilt the partition from detailed routing to GDS with the trunk pass in the flow. The pass
is now ``flow/trunk_route.tcl``, run in a session of its own by the detailed-routing stage, and
``flow/trunk_wiring.py`` then fixes the trunk wiring. The repair stage keeps a trunk net's fixed
wiring while its pins (instance, master, location) are unchanged, and a trunk net whose pins
changed is routed again by the same pass before the general route, which runs in a session of
its own (``flow/eco_route.tcl``). ``flow/check_open.py`` reads each round's extraction and the
final one, and fails on a net whose resistor network does not join all its pins, or on a net that
was not extracted. It stops the stage, as the opens of T11 and R3 should have done. It passed on
R5's routed layout (28,699 nets) and failed when one resistor or one whole net was removed from
that SPEF.

The repair rounds of K2 are given below (ns, flow's extraction). Round 2 found nothing to
repair and kept the layout.

=======================  ==========  =========  =========  ==============  ===================
Round                    Setup slow  Hold slow  Hold fast  Nets rerouted   Trunk nets rerouted
=======================  ==========  =========  =========  ==============  ===================
1, routed layout         +0.081      +0.144     -0.020     16              0
2, after round 1         +0.081      +0.164     +0.029     none            none
=======================  ==========  =========  =========  ==============  ===================

The final layout's clock check and sign-off read:

::

   PASS trunk   1354 segments of 158 trunk nets, 36033 um, all on Metal4/Metal5 at double width
   PASS skew    func  slow core_clk 0.380 ns (limit 0.70), earliest sink 1.422 ns
   figures: ... power_mw=39.921 ... setup_slack_ns=0.080804 hold_slack_ns=0.068491 ...
   SIGNOFF PASS correlator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

DRC, LVS, antennas and routing passed. Setup moved from +0.096 to +0.081 ns against R5, and the
repair stage took 365 s against R5's 1,037 s, since it now reroutes 16 nets instead of 172. The
run was made in a second checkout without the locked limits beside it, so ``lock`` was not
applicable there.

The top was not built with this flow. It needs three more steps: the mend stage split like the
repair stage, since ``flow/mend_gates.tcl`` moves gates onto trunk nets; the partition's clock pin
on Metal4, because the partition's abstract obstructs every layer above its Metal2 pin and the
feeds then reach it on Metal2 (28 segments, 349 um in T12); and the trunk pass at the top, whose
386 trunk nets include the balance buffers' nets.

5. Run K3: the trunk pass in the repair and mend stages
=======================================================

The top's mend stage moves a late gated branch up the tree (``flow/mend_gates.tcl``), so it now
ends after global routing like a repair round, and the trunk pass, ``flow/trunk_wiring.py`` and
the general route follow in sessions of their own. Tried on T12's mend database, the trunk pass
stopped with signal 6 on a vector index in ``frPinAccess``, before its first iteration. The mend
buffers and the moved gate had no access points, since the pass runs with ``-no_pin_access``.

Computing access in the trunk pass's own session stopped the crash but spoiled the routes. The
partition's trials below started from K2's databases (``grt.odb`` for the detailed-routing case,
``eco.odb`` with three trunk nets' wires removed and globally routed again for the repair case)
and were read with ``check_trunk.py``.

==========================================================  =====================  =================
Pin access                                                  Detailed-routing case  Repair case
==========================================================  =====================  =================
from global routing (K2)                                    0 of 1,354             router stopped
in the trunk pass's session                                 87 of 1,351, 136 um    6 of 1,356, 8 um
in the session before the pass, after the routing layers    0 of 1,354             0 of 1,352
==========================================================  =====================  =================

In the repair case the net ``u_window.u_window_gate.gated_clk`` went from the gate's output to
its first buffer on Metal2, 6 um, where K2 had it on Metal4 with two via stacks. Clearing the
other nets' wires out of the trunk's gcells did not change it, so the cause is the access points
and not the room. The global-route stage now ends with ``pin_access`` (after its long-net
buffers and diodes), and the repair and mend stages run it whenever they leave trunk nets to
reroute. On T12's mend database the pass then ran without stopping. It is no test of the
routes there, because T12's trunks were routed by the general router, and the pass reads 313
spacing markers on their Metal5 wiring that sign-off's DRC does not report.

6. Trial K4: trunk nets without a clock-layer guide
===================================================

In C3's top, the 25 trunk segments off Metal4/Metal5 lay on seven nets from a clock gate to its
first tree buffer inside one routing cell. Global routing gives such a net guides on Metal1 and
Metal2 only, the trunk pass deleted them all and skipped the net, and the general route joined
the two pins on Metal2. ``flow/trunk_route.tcl`` now puts a guide on the lowest clock layer over
each routing cell of a trunk net left without one. The pass alone, run on C3's global route
(``grt.odb``), gave:

::

   trunk pass: 396 trunk nets on Metal4 Metal5 (7 guided anew), 0 routed nets kept, 33404 nets held back
   FAIL trunk   4 of 2997 segments of 396 trunk nets off Metal4/Metal5 or under double width
        0 of 68413 um off the trunk layers, longest segment 0.00 um

against 11 of 2,997 on the same input before (7 nets unrouted by the pass, 4 narrow pieces). The
four pieces left are 0.20 um wide on Metal4, where the feeds ``clock_feed13948`` and
``clock_feed13949`` enter the partitions' minimum-width Metal4 clock pins. Whether a clock pin of
twice the minimum width, or a Metal5 landing above the pin, removes them was not tried. The top has not been built through the later stages
with this change.

7. Run K5: narrowed pieces and the trunks' spacing
==================================================

Two faults remained after K4, and both were traced on run C5 (commit 57a40fc), whose routed
databases were read by hand.

**Narrowed pieces.** The detailed router narrows a wire of a non-default rule to the minimum width
within three pitches of each instance pin that the wire reaches, and writes each such piece as a
path of its own without the rule. At the top, the partitions' clock pins are instance pins, and
the four 0.20 um pieces of K4 are these. Commit 57a40fc gives the partition's clock pin the trunk
rule's width (0.40 x 1.00 um on Metal4), and ``flow/trunk_wiring.py`` gives the rule back to any
straight piece on Metal4/Metal5 of a trunk net that the router wrote without it, so that the
widened piece lies within the pin's metal. C5's trunk pass at the top widened six pieces on the
two partition feeds, and its trunk-only database read:

::

   trunk_wiring: 396 trunk nets rewritten as FIXED, 6 narrowed pieces widened
   PASS trunk   2996 segments of 396 trunk nets, 68412 um, all on Metal4/Metal5 at double width

C5's top sign-off then found five Metal4 shorts between the feeds and the partitions. The
router's access point on each partition clock pin lay 0.095 um off the pin's centre (the wire at
x = 1619.995 to 1620.195 um in a pin from 1619.80 to 1620.20 um), so that the widened piece
overhung the pin by 0.095 um into the partition's obstruction. Commit 4e1fd91 widens a piece only
where its widened metal stays the layer's minimum spacing clear of every hardened block. The
trunk pass on C5's global route then read:

::

   trunk_wiring: 396 trunk nets rewritten as FIXED, 2 narrowed pieces widened, 4 left narrow at a hardened block
   FAIL trunk   4 of 2996 segments of 396 trunk nets off Metal4/Metal5 or under double width

The four pieces are 0.20 um wide, one at each partition clock pin, about 0.9 um long from the
widened approach into the pin. Three attempts have now met them: the Metal4 guides of K4 (which
removed the seven gate-to-buffer nets but not these), the double-width pin with the pieces
widened (the shorts above), and the widening held clear of the partitions (these four). An
access point at the pin's centre, or a pin wide enough for a widened piece at the router's access
point, was not tried.

**Spacing.** The 13 spacing markers of C3's top sign-off lie where a signal wire runs on the track
next to a trunk. On C5's routed top (``route.odb``), a signal wire on Metal5 lies 0.12 um from a
0.40 um trunk (``clknet_0_u_search_engine.u_tile_loader.input_clk`` and
``u_search_engine.kernel_write_data[20]``, the pair that C3's sign-off named), and on Metal4
0.18 um from one, where the technology LEF asks 0.21 um (0.24 um beside a wire 0.39 um wide or
more, over 1 um of run) and the trunk rule 0.42 um. The router's own checker
(``drt::check_drc``) run on the same database reports none of them, with the trunk wiring of
type FIXED or ROUTED. The router's database reader takes each existing wire segment at its
layer's minimum width and skips the path's rule (``io::Parser::updateNetRouting`` in the
installed release), so that in every session after the trunk pass the trunks count as 0.20 um
wires, and the general route used the next track.

Commit 1ba5ba7 (``flow/trunk_keepout.tcl``) covers each trunk segment on Metal4/Metal5 by an
obstruction for the length of each general-route session (detailed routing, repair and mend
rounds), grown by the rule's spacing less the layer's minimum (0.21 um), since the router keeps
the minimum spacing from an obstruction. The router does not check an obstruction against the
trunk's own fixed wiring. One routing session with the keep-outs on C5's routed top found 41
markers and left none after five iterations, in 270 s on six threads. ``flow/check_trunk.py``
(commit abccf3f) now also fails where another net comes within the rule's spacing of a trunk
segment on a trunk layer:

::

   C5 top, route.odb:        FAIL trunk   26 places ... closest 0.120 um
   C5 top, after keep-outs:  PASS trunk   every trunk segment on Metal4/Metal5 keeps the clock_trunk rule's spacing from other nets
   C5 partition, route.odb:  FAIL trunk   2 places ... closest 0.280 um

The partition's two places meet the technology LEF (0.280 and 0.418 um) but not the rule, which
is why its sign-off passed. The trunks' own via pads at the pin stacks are narrowed by the router
and are held to the technology LEF by the sign-off routing check, not to the rule; after the
keep-outs they lie 0.275 um or more from other nets. Trunk nets routed again in a repair round are
routed while the other trunks count as 0.20 um wires, so that two trunks may there come within
0.32 um of each other; the check compares trunk segments of different trunk nets too and would
report that. The three databases above have no such place.

On the full runs C8 and C9 (``runs/clean_run.rst``), built with the keep-outs from the first
routing session on, the partition's report passes on width, layers and spacing, the top's passes
on layers and spacing, and the top's width fails only at the partition clock pins (C8: 4 of 2,867
segments; C9: 5 of 2,867, after the widening guard of 63caa18 left one more piece narrow). Both
top sign-off runs' routing and DRC checks found no spacing marker beside a trunk; C8's one
marker lay between a widened feed piece and a partition's edge, and C9 has none.

8. Run K6: the clock pin's opening
==================================

The four to five narrow pieces of C5 to C9 are the router's taper at the partition's clock pin.
The partition's abstract (``write_abstract_lef -bloat_occupied_layers``) covers Metal4 with one
rectangle that holds the pin, so that any widened metal beside the pin overlaps the obstruction.
Inside the partition no other net comes within the trunk rule's spacing of the trunk that covers
the pin, which the partition's trunk report checks. Commit 936776d
(``flow/clock_pin_notch.py``) therefore opens the obstruction by that spacing (0.42 um) on both
sides of the pin for the pin's length, after checking that no other net, port or cell of the
partition has metal inside the opening (``tests/cases/notch_intruder.py`` is its bad input). The
widening guard of ``flow/trunk_wiring.py`` now judges a widened piece against the blocks'
obstructions and other nets' pins, by the spacing table, instead of their outlines.

The first clean run with the opening (C10) stopped in the top's trunk pass:

::

   [ERROR DRT-0218] Guide is not connected to design for net clknet_1_0_0_u_fit_engine.u_result_buffer.gen_entry\[0\].entry_clk

Global routing had guided that branch along Metal3 between its pins (x = 2,808 to 2,909 um),
and the pass removes every guide below the clock layers, so that the net's Metal4/Metal5
guides fell apart. Commit bcb5bec moves each such guide onto both clock layers over the same
cells, for every trunk net, in place of the earlier rule that did so only for a net left with no
clock-layer guide. The pass on C10's global route then read:

::

   trunk pass: 391 trunk nets on Metal4 Metal5 (391 with guides moved up), 0 routed nets kept, 33358 nets held back
   trunk_wiring: 391 trunk nets rewritten as FIXED, 6 narrowed pieces widened, 0 left narrow at a hardened block
   PASS trunk   2992 segments of 391 trunk nets, 69267 um, all on Metal4/Metal5 at double width

Run C11 (``runs/clean_run.rst``, section 12) built both levels with both changes. Its trunk
reports on the final layouts:

::

   correlator  PASS trunk   1342 segments of 158 trunk nets, 36041 um, all on Metal4/Metal5 at double width
   tracker     PASS trunk   3044 segments of 377 trunk nets, 69488 um, all on Metal4/Metal5 at double width
   both        PASS trunk   every trunk segment on Metal4/Metal5 keeps the clock_trunk rule's spacing from other nets

This is the fourth attempt at the pieces, after K4's guides, C5's double-width pin and the
widening guard of C8 and C9.

9. Not run
==========

No trial of K1 reached the final stage, the clock check or sign-off; K2 did. Nothing was run at
the top. The router options for pin access
(``-via_in_pin_*``, ``-via_access_layer``), guide edits, a post-route replacement of legs and a
Metal4 clock pin were not tried, since the trunk-only route showed where the cause lies. The
87 segments left by the pass in the global-route session were not traced.
