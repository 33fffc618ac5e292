Runs
====

Each row is a flow run whose figures decided something. WNS and TNS are setup at SS for clk_adc (clk_cfg
and clk_host met in every row but the first, see the records). Hold, overflow and DRC need a clock tree
and routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (µm²)
     - Record
   * - synth-32
     - synthesis
     -
     -
     -
     -
     -
     - 87,445
     - 11,942
     - synth-lanes.rst
   * - synth-24
     - synthesis
     -
     -
     -
     -
     -
     - 80,072
     - 10,840
     - synth-lanes.rst
   * - place-first
     - detailed placement
     - -95.8
     - -36,143
     - not run
     - not run
     - not run
     - 80,056
     - 12,187
     - place-first.rst
   * - place-fix
     - detailed placement
     - -76.3
     - -1,931
     - not run
     - not run
     - not run
     - 82,334
     - 11,245
     - place-timing.rst
   * - place-abc
     - detailed placement
     - -88.7
     - -5,488
     - not run
     - not run
     - not run
     - 81,782
     - 11,206
     - place-timing.rst
   * - place-repair
     - detailed placement
     - -3.3
     - -42.1
     - not run
     - not run
     - not run
     - 80,367
     - 12,551
     - place-timing.rst

Cells and areas of synth-32, synth-24, place-fix and place-abc are synthesized figures from
``synth_stat.txt``, with the macros taken off the area. place-first gives the synthesized cells and the
placed cell area, and place-repair the placed standard cells without taps and their area.
