===========================================================
Run rebuild-1: a build that repeats without redoing a stage
===========================================================

In run release-3 the flat-timing and clock-tree steps of ``make signoff``
laid the top out again although no source had changed, ``make handoff``
ran the top's stages again, and the GDS files were given a newer time by
hand while a ``--release`` run read them (run release-3, section 3). The
outputs were the same files each time. Release 1.2 starts its ECO from the
top's 1.1 database, which make must build once and then leave alone.

1 Causes
========

Three faults were found, each shown on a copy of a clean build of both
levels (commit 22d885e, built with 8 threads).

The partition's slow timing view was written in a session that also wrote
its abstract LEF under the name of the LEF that the top reads, and the rule
then moved that file aside to become the abstract. The LEF with antenna
values was made from the abstract by a later rule. Whenever the views ran
again, for instance after the partition's final parasitics had been
extracted once more, make did not remake the LEF in the same session,
because the rule that moved the file had no recipe of its own, and the LEF
was left missing. The next make session that needed it made it again, and
since the top's floorplan depends on it, laid the whole top out again with
the same result. On the copy, touching the partition's slow parasitics and
running ``make lsf_part-views`` left ``views/lsf_part.lef`` missing.

Each level's synthesis key depended on a forced target. Its recipe
rewrote the key only when the sources' hash moved, which kept real runs
from synthesizing again, but ``make -n`` cannot know that a forced recipe
leaves its file alone, so it listed synthesis and every stage behind it
for every target (16 stage commands for ``lsf_part-gds``, 35 for
``lsf_top-gds``, 39 for ``flat-timing``). The top's key also hashed the
partition's timing view, a built file, so any rewrite of that view that
moved a byte would have synthesized the top again. The hand-off key had
the same forced recipe.

The final DEF had an empty rule that listed the final report as a
prerequisite, and the report is always written after the DEF. Every make
session took the DEF for remade, and ``make -n`` then listed the stream,
the fill and every reader of the GDS.

2 Fixes
=======

The slow view session writes the abstract under its own name
(``views/lsf_part.abstract.lef``), as one grouped target with the slow
Liberty, so no step writes or moves the LEF that the top reads except the
rule that makes it. Both synthesis keys, and the hand-off key, are written
while make reads its files, and only when their content moves, so they are
never forced. The top's synthesis depends on the partition's views by time,
as every stage does on the one before it. The final DEF no longer depends
on the final report, which the level targets ask for directly. The own
checks name no layout file as a prerequisite and depend on a key of the
sizes and times of the files they read, which fails when a file is missing
(``mk/checks.mk``).

3 Results
=========

Run release-4 cloned the code of release 1.2 into an empty folder with an
empty build folder and built both released levels with 8 threads, then the
ECO level in a second make session. Both levels' final DEF and GDS, the
top's synthesized netlist and the partition's views came out byte for byte
as in run release-3 (final DEF hashes ``652f3cc5`` and ``3313a368``).

After the full build, and again after ``make signoff``, ``make -n`` of each
target below listed no synthesis, layout stage, stream or fill command
(``/var/cache`` paths aside, the command lines are those of the Makefile).
The table gives the count of such commands, and of all commands of the
synthesis tool, the router, OpenROAD and KLayout, which also counts the
checks' own sessions. The column "Before" was read on a copy of a clean
build of release 1.1 (commit 22d885e) with that commit's Makefile, and
counts all tool commands.

===============================================  ======  ======  =========
Target                                           Before  Stages  All tools
===============================================  ======  ======  =========
``lsf_part-gds``, ``lsf_part-views``             16, 18  0, 0    0, 0
``lsf_top-gds``, ``lsf_top_eco-gds``             35      0, 0    0, 0
``signoff-lsf_part``, ``signoff-lsf_top``        20, 36  0, 0    0, 0
``signoff-lsf_top_eco``                                  0       0
``scan-shift``                                   32      0       0
``reset-xcheck``, ``gate-mbist``                 not     0, 0    0, 0
                                                 read
``flat-timing``, ``clock-tree``                  39, 39  0, 0    6, 6
``floorplan-figures``, ``power-figures``         32, 0   0, 0    0, 0
``fill-timing``                                  82      0       6
each own check's ``-eco`` target                         0       0 to 6
``handoff``, ``check-handoff``                   62      0, 0    26, 32
``handoff`` and ``check-handoff`` with                   0, 0    0, 6
``RELEASE=1.2``
``signoff``                                              0       31
===============================================  ======  ======  =========

The remaining tool commands are the checks' own timing sessions, whose keys
are forced so that a check always reads the files the build holds, and the
hand-off views of release 1.1, which this build never made. Touching a
source without changing it left the stage count at 0, and changing one
brought synthesis and every stage behind it back.

``make signoff`` then ran on that build in two make sessions side by side,
one with the steps of release 1.1 and one with those of release 1.2,
because the time left did not allow one after the other. Both passed every
step (10 and 8). Their logs hold no synthesis, layout, stream or fill
command, and every stage output of the three levels (81 files of release
1.1 with the partition's views, and 49 of the ECO level) kept its time and
size, by a listing taken before and after. No file's time was set by hand.

4 Not run or open
=================

The first run of ``make signoff`` on that build is the second make session
after the build, not a second ``make signoff``, and no second one was run.
Splitting the steps over two sessions also means that no single
``make signoff`` call ran all 18 steps. The checks' forced keys still make
``make -n`` list their own sessions.
