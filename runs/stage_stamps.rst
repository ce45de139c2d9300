Thread count and the stage stamps
=================================

Each stage of the layout flow keeps a stamp that hashes its input files and the router's command
line, and until commit 5e71dba that command line held ``-threads $(THREADS)``. A build with
another ``THREADS`` therefore ran every stage again, although nothing it read had changed. Both
levels were built at 6 and at 4 threads from commit 1d838e6, and every stage wrote the same files
byte for byte, so the thread count now stays out of the stamps. The flag moved into its own
variable ``PNR_THREAD_FLAGS`` (commit d8fd75d), which every command line of the router still
carries and the stamps leave out (commit 5e71dba). No flow script, setting, constraint or input
list of a stamp changed, and ``make -n`` of every layout, view and check target prints the same
router command lines, each with its thread flag, before and after the change.

Note that the scripts set their working thread count from ``FLOW_THREADS`` (8 unless you set it),
not from ``THREADS``. A floorplan run with ``THREADS=4 FLOW_THREADS=2`` logged ``Using 2
thread(s)``, so every run below set both to the same value.

.. list-table:: Runs, 2026-12-26 (UTC)
   :header-rows: 1

   * - Run
     - Start
     - Commit
     - Settings
     - What was built
   * - A
     - 00:20
     - 1d838e6
     - ``THREADS=6 FLOW_THREADS=6``, views at ``HANDOFF_THREADS=2``
     - Partition to GDS and abstracts (54 s), top to GDS and abstracts (145 s with synthesis),
       constraints of both modes at both levels
   * - B
     - 00:21
     - 1d838e6
     - ``THREADS=4 FLOW_THREADS=4``, views at ``HANDOFF_THREADS=4``
     - As run A (62 s and 161 s)
   * - C
     - 00:23
     - 1d838e6
     - ``THREADS=1 FLOW_THREADS=1``
     - Partition to GDS and abstracts (126 s)
   * - D
     - 00:40
     - 5e71dba
     - ``THREADS=6 FLOW_THREADS=6``, then ``make final-cst_bank_group THREADS=4``
     - Partition to GDS and abstracts (50 s), then no stage

Every run read the partition netlist of the release 1.2.1 build, whose RTL differs from the head
only by a package parameter that the partition does not use. Run B took the top netlist of run
A, so synthesis ran once per level. Synthesis sets a fixed thread count of its own, and its stamp
holds the tool's version but no thread count. Every file was compared with ``cmp``. None carries
a date except the GDS, whose BGNLIB and BGNSTR records differ in their dates alone (816 bytes in
204 records), and the SPEF, whose ``*DATE`` is empty. The stage databases were identical as
well, which matters because each stamp hashes the database of the stage before. Run C, at one
thread, wrote the same partition files again.

.. list-table:: Outputs at 4 and 6 threads (runs A and B)
   :header-rows: 1

   * - Stage
     - Outputs compared
     - Identical at 4 and 6 threads
     - Thread count in the stamp
   * - Synthesis, both levels
     - ``synth.v``
     - Not compared, no thread count taken
     - No, as before
   * - ``2_floorplan``, both levels
     - ``2_floorplan.def``, ``.odb``
     - Yes
     - No
   * - ``3_place``, both levels
     - ``3_place.def``, ``3_place.v``, ``.odb``
     - Yes
     - No
   * - ``4_cts``, both levels
     - ``4_cts.def``, ``.odb``
     - Yes
     - No
   * - ``5_1_grt``, both levels
     - ``5_1_grt.def``, ``.odb``
     - Yes
     - No
   * - ``5_2_route``, ``5_3_fill``, both levels
     - ``.odb`` (no DEF is written)
     - Yes
     - No
   * - ``6_final``, both levels
     - ``6_final.def``, netlist ``LEVEL.v``, ``LEVEL.spef``, ``LEVEL.sdc``, ``.odb``
     - Yes
     - No
   * - GDS, both levels
     - ``6_final.gds``
     - Yes, with the dates zeroed
     - No, as before
   * - Partition abstracts
     - ``cst_bank_group.lef``, ``cst_bank_group_{ss,tt,ff}.lib``
     - Yes
     - No
   * - Top abstracts
     - ``cst_top.lef``, ``cst_top_{ss,tt,ff}.lib``
     - Yes, at 2 and 4 view threads
     - No (held ``HANDOFF_THREADS`` before)
   * - Mode constraints, both levels
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Yes, at 2 and 4 view threads
     - No (held ``HANDOFF_THREADS`` before)
   * - Metal-only ECO of the top
     - Not built
     - Not compared
     - Yes, the flag and ``FLOW_THREADS``

The change was tested on a copy of run A's partition and on run D. The partition's final layout
at 5e71dba (run D) equals that of run A.

.. list-table:: ``make final-cst_bank_group THREADS=4 FLOW_THREADS=4`` after a build at 6 threads
   :header-rows: 1

   * - Commit
     - Stages run
     - Time
   * - 1d838e6 (copy of run A)
     - ``2_floorplan`` to ``6_final``, 7 stages, with the same results
     - 46 s
   * - 5e71dba (run D)
     - None, no stamp or database rewritten (also with ``THREADS=4`` alone)
     - 0.3 s

Note that the first build after 5e71dba runs every stage once, because the text of every stamp
has changed. The metal-only ECO keeps its thread settings in its stamp, because it needs a patch
script and was not built. Sign-off and CI were not run on these commits, and eight threads, the
scripts' default, were not tried. With GNU Make 4.4.1, the first build of the top's mode
constraints after a top build runs the partition's FF abstract again (``due to: unknown
reasons``, seen at 1d838e6). Its Liberty came out unchanged, and that rerun was not
pursued further.
