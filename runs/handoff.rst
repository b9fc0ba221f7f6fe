Hand-off collection
===================

``make handoff`` gathers each level's hand-off files into ``build/handoff/LEVEL/`` and writes
``MANIFEST.tsv`` beside them. The integration notes list the files under Hand-off views, with the stage
of the flow that makes each. The target was first tried on run B's build (commit 25913ce, read through
``HANDOFF_FROM``), on 2026-12-25 with a checkout of 5e56840 plus the uncommitted hand-off scripts. No
``make signoff`` has run it yet: run F stopped before the top's views. At 03:31 UTC on 2026-12-26 it
collected the release databases through ``HANDOFF_FROM``, trial F2's slice and trial topG's top, from a
clean checkout of 83e53ed (``make handoff-atu_slice HANDOFF_FROM=.../build_F2`` and ``make
handoff-atu_top HANDOFF_FROM=.../build_topG``)::

   handoff atu_slice: 12 files in build/handoff/atu_slice, commit 83e53ed2ad5c (clean), clock layers FAIL
   handoff atu_top: 12 files in build/handoff/atu_top, commit 83e53ed2ad5c (clean), clock layers FAIL

   # level	atu_top
   # commit	83e53ed2ad5cd2610296a92ebacfb4257c72bf05 (clean)
   # build	/var/cache/rowlock-atu/build_topG
   # clock layers	FAIL
   file	bytes	sha256	stage
   atu_top.gds	145271918	a55dc6b4...	final-atu_top, copied by views-atu_top
   atu_top.lef	322286	7912015c...	views-atu_top

The clock layer reports give 153.5 um (slice) and 472.5 um (top) of trunk wire below the assigned
layers, so both go out with a FAIL verdict. The folder then held no graded Liberty model.

Run I (``make signoff`` on a clone of 78ab089, 2026-12-26) is the first ``make signoff`` that ran the
target itself, at 08:50 UTC once both levels had their views. It collected 12 files a level from the
run's own build, with the commit 78ab089 (clean) in each manifest, and both clock layer reports FAIL
(128.2 um in the slice, 432.9 um at the top).

On 2026-12-26 the target also writes the graded SS views (``LEVEL_ss_late.lib`` and
``LEVEL_ss_early.lib``, see the integration notes, section Graded SS views). A clean checkout of 6e11321
collected run I's top (15:27 UTC) and run N's slice (15:45 UTC) through ``HANDOFF_FROM``, 14 files a
level::

   handoff atu_top: 14 files in build/handoff/atu_top, commit 6e113210aa0d (clean), clock layers FAIL
   handoff atu_slice: 14 files in build/handoff/atu_slice, commit 6e113210aa0d (clean), clock layers FAIL

   atu_top_ss_late.lib	1684894	4e69ac03...	handoff-atu_top (scripts/handoff/graded_liberty.py from atu_top_ss.lib)
   atu_top_ss_early.lib	1684667	c8496b6c...	handoff-atu_top (scripts/handoff/graded_liberty.py from atu_top_ss.lib)

``make handoff-selftest`` (a step of ``make ci``) runs the generator on the slice's placed abstract
and on a copy without its ``max_clock_tree_path`` arc, which it must refuse; it passed in ``make ci``
on a clean clone of 6d2434b.

Manifest
--------

Four header lines start with ``#`` and give the level, the commit of the checkout that collected the files
(``git rev-parse HEAD``, with ``dirty`` when ``git status`` lists any change), the build folder read and
the verdict of the clock layer report. A header row and one row a file follow, separated by tabs.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``file``
     - path inside ``build/handoff/LEVEL/``
   * - ``bytes``
     - size of the copy
   * - ``sha256``
     - SHA-256 of the copy
   * - ``stage``
     - the make target that wrote the file, or ``source`` for a file of the repository

The commit is that of the checkout that collects. Under ``make signoff`` it is the checkout that built
the views as well, but a folder read through ``HANDOFF_FROM`` may come from another commit, as run B's
did here. The excerpt below is from the slice::

   # level	atu_slice
   # commit	5e56840dde1b607c23bfb27a14871dd7b51d5af2 (dirty)
   # build	/var/cache/rowlock-atu/build_hand/standin_runB
   # clock layers	FAIL
   file	bytes	sha256	stage
   atu_slice.gds	57287892	f69cd44cb8d962cba11f14be76cd8c6dab389669b4cc983c1f8fc717a1eceb62	final-atu_slice, copied by views-atu_slice
   atu_slice.lef	57825	44acd4e787b3954675ff25065318a6c0a0f38767cb0d49b6b33d4cb8d63b49ee	views-atu_slice
   atu_slice_func.sdc	156521	4342a8c24b4043a501db209267e77531b64336093193580d31305f7d536a2c12	views-atu_slice
   atu_slice_ss.lib	296862	0a3b43f67e1e97ec424b1fa1a21d9f6029844c2da608fbecf8b15f488f9f317d	views-atu_slice
   grade/grade.tcl	6150	6d5bbc37c66c66107c5d86c029f9125883c5464f62f387b6d09426ffc04b15a5	source
   atu_slice_clock_layers.rpt	13376	b09283c5848a2040f5e19760fd1ed4ea3b1c853bf61e145323d5e9e817169890	handoff-atu_slice (scripts/own/clock_layers.py)

The collection was tried on run B's build, which was read through a folder of links. Both levels were
collected, and a missing SDC file and a missing final database each stopped the target. A graded SS
view was first planned beside the nominal ones and was then dropped, because ``write_timing_model``
leaves the derates out (see the integration notes, section Timing views and derates); since
2026-12-26 the graded views are written from the nominal SS model instead (above).

Clock layer report
------------------

The report now counts a net as a trunk when a clock buffer, inverter or gate that passes the clock on
is among its loads, as the plan defines it under Clock tree. Before, any net that reached a register was
a leaf net, so a leaf net that also fed a buffer or clock gate was not checked. On run B's final
databases (read-only, 2026-12-25):

.. list-table::
   :header-rows: 1

   * - level
     - rule
     - trunk nets
     - trunk wire below the layers
     - pin access
     - other misses
   * - slice
     - before
     - 78
     - 205.3 um (60 segments)
     - 159.1 um
     - \-
   * - slice
     - now
     - 78
     - 205.3 um on 20 nets
     - 159.1 um
     - \-
   * - top
     - before
     - 121
     - 293.9 um (65 segments)
     - 128.8 um
     - 3 clock nets without wires
   * - top
     - now
     - 120
     - 407.7 um on 30 nets
     - 134.0 um
     - 3 clock nets without loads

The slice's nets keep their class, because no slice net that reaches registers also feeds a buffer or
gate that passes the clock on. At the top two leaf nets became trunks, and they add 113.8 um on M2 and
M3. Both feed the repair buffers that the post-route repair hung beside their registers::

   clknet_leaf_10_core_clk_regs      1    13     6.14    56.93     1.80 ...    61.42
   net37511                          2     3     2.52    51.66     0.00 ...    52.40

The three nets without loads are outputs of repair buffers (``wire37516``, ``max_length37520`` and
``wire37521``) that drive nothing. They were reported before as nets without wires, and they are still
misses. The tree's dummy loads (``clkload``) have no output net and count as sinks.

Run Q (``make signoff`` on a clean clone of a0c7b8f from an empty build folder, 2026-12-26) collected
both levels from its own build at 21:06 UTC, once the top had its views; these are the views of release
1.0::

   handoff atu_slice: 14 files in build/handoff/atu_slice, commit a0c7b8f2fb90 (clean), clock layers FAIL
   handoff atu_top: 14 files in build/handoff/atu_top, commit a0c7b8f2fb90 (clean), clock layers FAIL

   # level	atu_top
   # commit	a0c7b8f2fb90ecb4383b359b9cef275264925e4e (clean)
   # build	/var/cache/rowlock-atu/run_Q/build
   # clock layers	FAIL
   file	bytes	sha256	stage
   atu_top.gds	145501670	e87f44cc...	final-atu_top, copied by views-atu_top
   atu_top_ss_late.lib	1684775	376437bd...	handoff-atu_top (scripts/handoff/graded_liberty.py from atu_top_ss.lib)

The clock layer reports give 66.4 um (slice) and 441.9 um (top) of trunk wire below the assigned
layers, and the top's also lists six tree buffers that drive nothing, so both go out with a FAIL verdict
(``signoff/pending``).

Run T (``make signoff NUM_THREADS=7 TOP_THREADS=12`` on a clean clone of 315dd82 from an empty build
folder, 2026-12-27) collected both levels from its own build at 13:33 UTC::

   handoff atu_slice: 14 files in build/handoff/atu_slice, commit 315dd82caeee (clean), clock layers FAIL
   handoff atu_top: 14 files in build/handoff/atu_top, commit 315dd82caeee (clean), clock layers FAIL

   # level	atu_top
   # commit	315dd82caeeebd6d2f245852f66aec436c44bdc7 (clean)
   # build	/var/cache/rowlock-atu/run_T/build
   # clock layers	FAIL
   file	bytes	sha256	stage
   atu_top.gds	144963834	c029a8c6...	final-atu_top, copied by views-atu_top
   atu_top_ss_late.lib	1684663	beee9e51...	handoff-atu_top (scripts/handoff/graded_liberty.py from atu_top_ss.lib)

Its clock layer reports give 66.4 um (slice) and 484.2 um (top, on 41 nets) of trunk wire below the
assigned layers, and no tree buffer without a load, so both go out with a FAIL verdict
(``signoff/pending``). These views are not declared a release; release 1.0 stays on run Q's.

Run W (``make signoff NUM_THREADS=7 TOP_THREADS=12`` on a clean clone of 5316d01 from an empty build
folder, 2026-12-27) collected both levels from its own build at about 19:13 UTC::

   handoff atu_slice: 14 files in build/handoff/atu_slice, commit 5316d010721f (clean), clock layers FAIL
   handoff atu_top: 14 files in build/handoff/atu_top, commit 5316d010721f (clean), clock layers FAIL

   # level	atu_top
   # commit	5316d010721f23623f3c4ee88f6401c029d442a5 (clean)
   # build	/var/cache/rowlock-atu/run_W/build
   # clock layers	FAIL
   file	bytes	sha256	stage
   atu_top.gds	144889966	9dc315b9...	final-atu_top, copied by views-atu_top
   atu_top_ss_late.lib	1684227	6ceb331e...	handoff-atu_top (scripts/handoff/graded_liberty.py from atu_top_ss.lib)

Its clock layer reports give 66.4 um (slice) and 445.2 um (top) of trunk wire below the assigned
layers, so both go out with a FAIL verdict (``signoff/pending``). The top's SDC views now carry the
slices' clock pin uncertainties (35 ps hold, 30 ps setup). These views are not declared a release;
release 1.0 stays on run Q's.

Run Y's views were built by its ``make signoff`` on 13ba536 (2026-12-27 and 28) and collected again
by the resumed ``make signoff`` on the same build from a clean clone of 6d0a92d at about 02:25 UTC,
which changes no file that the build reads, so the manifests name that commit::

   handoff atu_slice: 14 files in build/handoff/atu_slice, commit 6d0a92db3fbd (clean), clock layers FAIL
   handoff atu_top: 14 files in build/handoff/atu_top, commit 6d0a92db3fbd (clean), clock layers FAIL

   # level	atu_top
   # commit	6d0a92db3fbdbcbabda3bf07c3332b4749001736 (clean)
   # build	/var/cache/rowlock-atu/run_Y/build
   # clock layers	FAIL
   file	bytes	sha256	stage
   atu_top.gds	145085046	dcf0a125...	final-atu_top, copied by views-atu_top

Their clock layer reports give 66.4 um (slice) and 514.2 um (top) below the assigned layers. The top's
SDC views carry 41 ps of hold uncertainty on the slices' clock pins. These views are not declared a
release; release 1.0 stays on run Q's.

Run AA's views were built by its ``make signoff`` on 9f61c4f (2026-12-28, 04:14 to 07:49 UTC, straight
through), and they are the views of release 1.1::

   handoff atu_slice: 14 files in build/handoff/atu_slice, commit 9f61c4f18313 (clean), clock layers FAIL
   handoff atu_top: 14 files in build/handoff/atu_top, commit 9f61c4f18313 (clean), clock layers FAIL

   # level	atu_top
   # commit	9f61c4f18313d251a69cd63cb37dd1e4fe17a075 (clean)
   # build	/var/cache/rowlock-atu/run_AA/build
   # clock layers	FAIL
   file	bytes	sha256	stage
   atu_top.gds	145693760	9f1601cb...	final-atu_top, copied by views-atu_top

Their clock layer reports give 66.4 um (slice) and 414.3 um (top) below the assigned layers. The
top's Liberty views are written with the slices' nominal views; the setup-graded copy that the top's
flow reads (``build/atu_slice/atu_slice_ss_setup.lib``) is not handed off.
