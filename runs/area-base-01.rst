area-base-01: where the base layout's cell area goes, and what the flow can give back
=====================================================================================

Runs area-base-01 to area-base-06, on 2026-12-24, layouts of the base
revision from the RTL of commit 980646c in the locked outline, built in a
working copy of commit e7435cd with one or two flow settings changed. Each ran
at 7 threads, two side by side; the figures are of those runs and are not the
layouts of record, which stay those of record-repaired-03 (DEF 25cfbdec).

The question
------------

The mend of release 1.7 gives each of the 32 tracks 14 more flops, and the base
synthesis grew by 39,738 um2 (synth-repair-03). In the outline, which is locked,
the base layout came to 45.6% at placement and 48.23% routed
(record-repaired-03). The targets are 41.5 +/- 2 at placement (at most 927,450
um2 of cells) and 44 +/- 2 routed (at most 980,750 um2), so 44,700 um2 at
placement and 47,600 um2 routed had to come out of the layout without a change
of function.

Where the area goes
-------------------

Cells of the routed base layout of record (its 5_route database), counted by
master and by the name that the flow's steps give their cells, 1,027,578 um2
in all (the utilization check counts 1,028,340 um2 with the antenna diodes):

=========================================  ======  =======
Cells                                       Count      um2
=========================================  ======  =======
Scan flops (every register)                 8,094  514,491
Logic from synthesis                       31,371  342,185
Synthesis inverters and buffers             3,956   22,049
Buffers of setup repair (rebuffer)          6,244   50,290
of which the tree of scan_en                1,915   16,221
Hold buffers: placement, tree, route, ECO   3,435   30,348
Clock tree                                  1,526   27,523
Tie cells                                   3,167   22,985
Buffers of repair_design and of the ports   1,559   13,329
Clock gates                                   142    4,380
=========================================  ======  =======

The flops alone are half of the cells and are fixed by the RTL and full scan.
The scan_en tree is 19 levels deep. A shallower one was not tried: the port's
early delay is 0 and the clock reaches the flops about 2.3 ns after the clock
port (the worst setup path of signoff-base-16), so a fast tree would miss hold
at the scan-enable pins and need hold cells in place of its buffers. Of the
3,167 tie cells, 2,288 each drive one constant pin of a bank (BIST inputs, bit
masks, port B's write data, delay selects), and most of the rest drive the reset
pins of the flops without reset, up to eight a cell.

Runs
----

Each run changed what its row says; area-base-03 to area-base-06 keep
HOLD_SLACK_MARGIN at 0.05 ns, and area-base-03 and area-base-04 also ran the
tie script of area-base-02, whose change the repair undid. The routed figure
is the cell area after the ECO's repair (its log's movable instance area),
over the core less the banks (2,132,069 um2). Setup and hold are
``signoff run --only slack,electrical`` (make signoff-quick) on each GDS.

============  ========================================  =========  ======  ========  =======
Run           Change                                    Placement  Routed  Setup ns  Hold ns
============  ========================================  =========  ======  ========  =======
record        none (record-repaired-03)                 45.6%      48.23%  +0.173    +0.042
area-base-01  GPL_KEEP_OVERFLOW 0                       45.7%      -       -         -
area-base-02  bank pins share tie cells                 45.6%      -       -         -
area-base-03  HOLD_SLACK_MARGIN 0.05 ns                 45.6%      47.62%  +0.393    +0.056
area-base-04  as 03, synthesis at effort high           44.7%      47.00%  -0.157    +0.059
area-base-05  as 03, -spend_slack 1, setup margin 0.45  45.1%      47.63%  +0.123    +0.038
area-base-06  as 03, -area_per_period 0.3               45.3%      47.53%  +0.439    +0.032
============  ========================================  =========  ======  ========  =======

Area-base-01 and area-base-02 were judged at placement and not routed.

- area-base-01: without the buffers of timing-driven placement (47,844 um2),
  the placement's repair_design inserted 6,653 buffers in their place, since
  the netlist leaves its widest nets to layout (the estimate of global
  placement without them was -3 ns). The placed area came out at 1,893,749
  against 1,892,464 um2 (banks included): no gain.
- area-base-02: flow/share_ties.tcl (in the working copy only), run after
  the placement's repair_design in the placements of area-base-03 and
  area-base-04, joined the 2,288 tied bank pins onto 368 tie cells and removed
  1,920 cells (13,934 um2 in a test session on the record's placement), but
  the setup repair that follows gave each bank pin its own tie cell again (RSZ-9912, "Tie cells held too many pins or too much wire").
  Spans of 5, 10 and 20 um and 4 loads a cell were split the same way. The
  layout tool keeps one tie cell on each pin of a block, so the script was
  dropped.
- area-base-03: the hold margin on top of the constraints' 0.05 ns hold
  uncertainty. The flow's hold repair adds cells at the tree, at the global
  route and in the ECO; with 0.05 ns instead of 0.1 ns it placed 1,619 hold
  cells (14,308 um2) against 3,435 (30,348 um2), and the sign-off's worst hold
  was +0.056 ns, in all three modes. It recovers 13,073 um2 routed, and
  nothing at placement, where no hold cell is placed yet.
- area-base-04: gatesyn's effort high made a netlist 15,214 um2 smaller; the
  layout came 26,258 um2 under the record's. The flow's timer saw +0.30 ns
  after the ECO, but the sign-off failed setup by 0.157 ns at the slow corner,
  so this netlist is out.
- area-base-05 and area-base-06: neither gave area back. With -spend_slack
  the flow placed 364 more hold cells and 431 more clock buffers than
  area-base-03 and ended 320 um2 above it.

The flow's timer is 0.34 to 0.46 ns more optimistic in setup than the
sign-off in these runs (it applies no derate to the clock paths), which is
why area-base-04 fails and why spending setup slack in the flow is unsafe.

Diagnosis and what followed
---------------------------

The best of these runs, area-base-03 (and area-base-06 within 0.1%), leaves
the base layout at 47.5 to 47.6% routed and 45.6% at placement, so no setting
tried brings any of the four layouts back within its target: about 33,000 um2
routed and 45,000 um2 at placement are still missing in the base layout. The
excess is the mend's, on an outline that stays fixed, and the function may not
change for area. The utilization targets are therefore listed as open items of the project's
own checks in signoff/pending, routed under utilization-<layout> for all four
layouts and at placement under utilization-place-<layout> for base, fast and
compact, each with its figures. ``make check-utilization`` and ``make
check-floorplan`` report them as OPEN with that reason, while every other
result of those checks still fails them, and so does a listed key whose
target is met.

The hold margin of area-base-03 is a measured saving of 0.6% of the core with
better sign-off slack in this run; it would need all four layouts made and
signed off again, and was not applied in this release.
