Runs
====

One row for every run of a level's flow that was judged, newest last.
Slack figures are at the slow corner (1.08 V, 125 C) with 5% derates; WNS
and TNS are setup, in ns. Area is standard-cell area after the stage,
macros excluded. A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - 1
     - ddt_corr
     - b01b156
     - synthesis
     - 85,379
     - -1.31
     - -56.5
     - --
     - --
     - --
     - 1.46
     - first-synthesis
   * - 2
     - ddt_corr
     - b01b156 at ENGINES = 1
     - synthesis
     - 45,898
     - -1.08
     - -44.2
     - --
     - --
     - --
     - 0.69
     - first-synthesis
   * - 3
     - ddt_chip
     - e377c89 (working tree)
     - synthesis
     - 12,071
     - --
     - --
     - --
     - --
     - --
     - 0.23
     - first-synthesis
   * - 4
     - ddt_corr
     - 868608a
     - synthesis
     - 42,655
     - -0.96
     - --
     - --
     - --
     - --
     - 1.12 with macros
     - size-rework
