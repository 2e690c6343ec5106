Runs
====

One row for each run that decided something. Slacks are setup at SS unless
marked; hold is at FF. Area is standard cells and macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um\ :sup:`2`)
     - record
   * - first synthesis, 16 chains
     - synthesis
     - 0 (estimate)
     - n/a
     - not timed
     - n/a
     - n/a
     - 27,429
     - first synthesis and the chain count
   * - trial placement, 16 chains
     - global placement
     - -8.6
     - -11.2
     - not timed
     - 0
     - n/a
     - 29,453
     - placement at 8 chains (earlier trial)
   * - placement, 8 chains
     - global placement
     - -29.7
     - -58.1
     - not timed
     - 1 edge
     - n/a
     - 29,423
     - placement at 8 chains
   * - first routed layout and whole sign-off
     - sign-off (25 passed, 4 failed)
     - +15.5
     - 0
     - +8.1
     - 0
     - 8 router markers, 0 DRC
     - 30,333
     - first routed layout and whole sign-off run
   * - whole sign-off on the frozen RTL
     - sign-off (PASS, 29 checks)
     - +3.9
     - 0
     - +7.3
     - 0
     - 0 router markers, 0 DRC
     - 30,197
     - whole sign-off run on the frozen RTL
   * - closure layout, first whole run (commit 899e088, clean checkout)
     - sign-off (FAIL: slack)
     - -4.6
     - -7.5
     - +9.2
     - 0
     - 0
     - 31,212
     - clock tree against the 350 ps cap; closure after the review
   * - closure layout with the routed slew and setup aim (commit e5bfe44)
     - sign-off ``slack``, ``electrical``
     - +5.7
     - 0
     - +7.7
     - 0
     - not run
     - 31,926
     - closure after the review
   * - release 1.0, whole run from a clean checkout (commit 69010fa)
     - sign-off (FAIL: four stale pending rows; 25 passed)
     - +5.7
     - 0
     - +7.7
     - 0
     - 0
     - 31,926
     - release 1.0
   * - release 1.0, whole run from a clean checkout (commit fa36e09)
     - sign-off (PASS, 29 passed); own checks miss insertion and utilisation
     - +5.7
     - 0
     - +7.7
     - 0
     - 0
     - 31,926
     - release 1.0
   * - release 1.0, release run on the build of the whole run (commit fa36e09)
     - sign-off ``--release`` (PASS, 30 passed, figures compared)
     - +5.7
     - 0
     - +7.7
     - 0
     - 0
     - 31,926
     - release 1.0
   * - whole run of commit de924d1 (scan order after the tree, scan enable at
       the shift period, 110 ps routed slew)
     - sign-off (FAIL on rebuilt only: the committed models were those of
       release 1.0)
     - +8.7
     - 0
     - +6.3
     - 0
     - 0
     - 30,757 (flow's count)
     - release 1.1 candidate
   * - release 1.1, whole run from a clean checkout (commit 04df879, flow of
       c31bab5: routed hold repair aimed at 10 ps at FF)
     - sign-off (PASS, 29 passed); own checks miss insertion only
     - +11.3
     - 0
     - +10.1
     - 0
     - 0
     - 30,610 (sign-off's cells and macros)
     - release 1.1
   * - release 1.1, release run on the build of the whole run (commit 04df879)
     - sign-off ``--release`` (PASS, 30 passed, figures compared)
     - +11.3
     - 0
     - +10.1
     - 0
     - 0
     - 30,610 (sign-off's cells and macros)
     - release 1.1
   * - ``shift`` with ``scan_en`` free, timing checks on the release 1.1
       layout
     - sign-off ``slack``, ``electrical``, ``corners``, ``parasitics``
       (audit checks unfinished)
     - +11.3
     - 0
     - +10.1
     - n/a
     - not run
     - 30,610 (the release 1.1 layout)
     - scan enable timed in the shift mode
   * - SLVT clock cells (S1, the release 1.2 flow), flow's report
     - routed, ECO
     - +17.4
     - 0
     - +11.2
     - 0
     - 0
     - not read
     - clock tree record, release 1.2
   * - trunk drawn on five-fold wire with delay cells (T3), flow's report
     - routed, ECO in two rounds
     - +13.1
     - 0
     - +11.2
     - 0
     - 0
     - not read
     - clock tree record, release 1.2
   * - the same layout (T3), sign-off timing
     - sign-off ``slack`` (FAIL), ``electrical`` (PASS); ``clocks`` stopped
       unfinished
     - not read
     - n/a
     - -16.0 (76 macro inputs)
     - n/a
     - not run
     - not read
     - clock tree record, release 1.2
   * - release 1.2, figures renewed (commit 7232f26)
     - sign-off ``size``, ``placement``, ``routing``, ``power``,
       ``corners``, ``parasitics``, ``slack``, ``electrical`` with
       ``--record`` (PARTIAL, 8 passed)
     - +28.0
     - 0
     - +6.7
     - 0
     - 0
     - 30,450 (sign-off's cells and macros)
     - release 1.2
   * - release 1.2, release run on the layout of commit 7232f26
     - sign-off ``--release`` (FAIL on ``record``: ``excepted_endpoints``
       796 against 598; 29 passed)
     - +28.0
     - 0
     - +6.7
     - 0
     - 0
     - 30,450 (sign-off's cells and macros)
     - release 1.2
   * - routed hold repair aimed at 16 ps (commit a70392c), flow's report
     - routed, ECO
     - +17.4
     - 0
     - +16.0
     - 0
     - 0
     - 30,789 (flow's design area)
     - release 1.2
   * - the same layout, sign-off timing
     - sign-off ``slack`` (PASS, 36 of 36)
     - +28.4
     - 0
     - +12.1
     - n/a
     - not run
     - not read
     - release 1.2
   * - release 1.2, release build of commit b5dda5c
     - ``make signoff`` from a clean checkout with ``--release`` (SIGNOFF
       PASS, 30 passed)
     - +28.4
     - 0
     - +12.1
     - 0
     - 0
     - 30,561 (sign-off's cells and macros)
     - release 1.2
   * - release 1.2, release run on the same build
     - sign-off ``--release`` (SIGNOFF PASS, 30 passed)
     - +28.4
     - 0
     - +12.1
     - 0
     - 0
     - 30,561 (sign-off's cells and macros)
     - release 1.2
   * - release 1.2 tree, routed stages on sign-off's extraction (R0)
     - routed and repaired
     - +24.1
     - 0
     - +11.2
     - 0
     - 0
     - 30,662 (flow's design area)
     - clock tree, release 1.3
   * - clock layer range in the tree stage and routing (J1a)
     - routed and repaired
     - +4.2
     - 0
     - +10.6
     - 0
     - 0
     - 30,720 (flow's design area)
     - clock tree, release 1.3
   * - clock layer range in routing only (J1b)
     - routed and repaired
     - +21.9
     - 0
     - +10.9
     - 0
     - 0
     - 30,652 (flow's design area)
     - clock tree, release 1.3
   * - regional unit gates in four units (J2)
     - routed and repaired
     - +11.9
     - 0
     - +10.5
     - 0
     - 0
     - 30,775 (flow's design area)
     - clock tree, release 1.3
   * - the same layout, sign-off timing and logic
     - sign-off ``equiv``, ``rtl``, ``structure``, ``electrical``,
       ``parasitics``, ``slack`` (all PASS); ``clocks`` stopped unfinished
     - +5.3
     - 0
     - +10.5
     - n/a
     - not run
     - not read
     - clock tree, release 1.3
   * - regional unit gates in six units (J2b)
     - routed and repaired
     - +16.8
     - 0
     - +10.4
     - 0
     - 0
     - 30,725 (flow's design area)
     - clock tree, release 1.3
   * - regional gates and the layer range in routing (J3, the release flow)
     - routed and repaired
     - +18.0
     - 0
     - +10.7
     - 0
     - 0
     - 30,701 (flow's design area)
     - clock tree, release 1.3
   * - J2 with 130 um between tree cells (J4)
     - routed and repaired
     - +27.6
     - 0
     - +11.5
     - 0
     - 0
     - 30,769 (flow's design area)
     - clock tree, release 1.3
   * - J3 with 60 um between tree cells (J5)
     - routed and repaired
     - +17.1
     - 0
     - +11.1
     - 0
     - 0
     - not read
     - clock tree, release 1.3
   * - J3 with a tree skew limit of 70 ps (J6)
     - routed and repaired
     - +23.9
     - 0
     - +11.1
     - 0
     - 0
     - 30,627 (flow's design area)
     - clock tree, release 1.3
   * - release 1.3 layout, sign-off record run (commit b462e10's layout)
     - sign-off ``--only`` nine checks with ``--record`` (PARTIAL, 9 passed)
     - +18.1
     - 0
     - +10.7
     - n/a
     - not run
     - 30,473 (sign-off's cells and macros)
     - release 1.3
   * - release 1.3, release build of commit 3faefdb
     - ``make signoff`` from a clean checkout with ``--release`` (SIGNOFF
       PASS, 30 passed)
     - +18.1
     - 0
     - +10.7
     - 0
     - 0
     - 30,473 (sign-off's cells and macros)
     - release 1.3
   * - release 1.3, release run on the same build
     - sign-off ``--release`` (SIGNOFF PASS, 30 passed)
     - +18.1
     - 0
     - +10.7
     - 0
     - 0
     - 30,473 (sign-off's cells and macros)
     - release 1.3
   * - release 1.4 first layout, sign-off record run (commit a12f7b3's layout)
     - sign-off ``--only`` nine checks with ``--record`` (PARTIAL, 9 passed)
     - +21.3
     - 0
     - +11.2
     - n/a
     - not run
     - 30,746 (sign-off's cells and macros)
     - release 1.4
   * - release 1.4 first release build, commit 221d5f8
     - ``make signoff`` with ``--release``, stopped after ``rtl`` failed
       (record macros below a regional copy)
     - +21.3
     - 0
     - +11.2
     - 0
     - not run
     - 30,746 (sign-off's cells and macros)
     - release 1.4
   * - release 1.4, release build of commit 1032dfd
     - ``make signoff`` from a clean checkout with ``--release`` (SIGNOFF
       PASS, 30 passed)
     - +16.2
     - 0
     - +10.0
     - 0
     - 0
     - 30,764 (sign-off's cells and macros)
     - release 1.4
   * - release 1.5 layout, wide trunk wire (copy of the flow, not kept)
     - routed, own clock report (latest sink 365.9 ps)
     - +18.9 (flow)
     - 0
     - +10.3 (flow)
     - 0
     - 0
     - not read
     - release 1.5
   * - release 1.5 first release build, commit aaf3bd7
     - ``make signoff`` from a clean checkout with ``--release`` (SIGNOFF
       FAIL, 29 passed, ``record`` failed on the excepted endpoints)
     - +12.3
     - 0
     - +10.2
     - 0
     - 0
     - 30,743 (sign-off's cells and macros)
     - release 1.5
   * - release 1.5 layout, sign-off record run (same DEF)
     - sign-off ``--only`` nine checks with ``--record`` (PARTIAL, 9 passed)
     - +12.3
     - 0
     - +10.2
     - n/a
     - not run
     - 30,743 (sign-off's cells and macros)
     - release 1.5
   * - release 1.5, release run on the same build at commit 0690abe
     - sign-off ``--release`` (SIGNOFF PASS, 30 passed)
     - +12.3
     - 0
     - +10.2
     - 0
     - 0
     - 30,743 (sign-off's cells and macros)
     - release 1.5
   * - release 1.6 clock trials on the release 1.5 placement (copies of the flow, not kept)
     - routed, own clock report (latest sink 355.9 to 402.4 ps)
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - clock tree, release 1.6
   * - release 1.6 layout, commit 0c34f4c
     - routed and repaired, own clock report (latest sink 353.8 ps)
     - +15.4 (flow)
     - 0
     - +10.7 (flow)
     - 0
     - 0
     - not read
     - release 1.6
   * - release 1.6 layout, sign-off record run
     - sign-off ``--only`` nine checks with ``--record`` (PARTIAL, 9 passed)
     - +19.0
     - 0
     - +10.7
     - n/a
     - not run
     - 30,839 (sign-off's cells and macros)
     - release 1.6
   * - release 1.6, release run on the same build at commit 2198d6a
     - sign-off ``--release`` (SIGNOFF PASS, 30 passed)
     - +19.0
     - 0
     - +10.7
     - 0
     - 0
     - 30,839 (sign-off's cells and macros)
     - release 1.6
