Clock tree step: the clk_adc insertion of run release-1.3
==========================================================

Run release-1.3 missed the specification's clk_adc insertion delay: 364.1 ps at SS against 350, on its final
database with extracted parasitics (runs/release-1.3.rst). Release 1.2 met it at 347.3 ps. The two runs differ in
the RTL of the tracker only; the tree step (``flow/post_cts.tcl`` and the scripts it sources) was the same.

Cause
-----

The branch trims (``flow/cts_trim.tcl``) raise every branch to its clock's latest register at the tree step, so
the insertion follows the latest untrimmed register. Both tree databases (``4_1_cts.odb``) were read again at SS
on placement parasitics with the clock wires at M5's resistance, as the tree step estimates them, once with every
trim taken out and once as built (scratch scripts, outside the repository; the figures are nominal arrivals):

- With the trims out, the latest clk_adc register read 367.9 ps in release-1.3 against 350.4 in release-1.2. Its
  121 latest registers in release-1.3 are the capture bank 3 write registers and combiner registers; the capture
  bank's macro clock pin read 376.7 ps.
- The capture bank 3 registers take their clock through the root buffer, a branch driver, the level-1 buffer
  ``clkbuf_spine_clk_adc_1_1`` (a BUFx24 after the size step, 55.7 to 57.8 ps with the wire before it), a second
  branch driver ``clkbuf_branch_6_0`` (25.6 ps), the level-0 buffer ``clkbuf_spine_clk_adc_0_11_half``, the stage
  buffer ``clkbuf_stage_14``, and then two levels of the builder's tree below the stage buffer: a BUFx8 that drives
  two leaf buffers (23.1 ps) and the leaf buffer. A gated branch has one cell below its gate.
- Grouped by the upper-tree path, the four latest groups in release-1.3 (376.7, 360.6, 359.4 and 356.9 ps) all pass
  a second branch driver on a level-1 net; the latest group without one read 344.5 ps.
- As built, the latest clk_adc register read 375.8 ps in release-1.3 and 356.4 ps in release-1.2; the routed
  figures were 364.1 and 347.3 ps.

A branch driver on a level-1 net costs a cell delay of about 26 ps at SS for a wire of 40 to 60 µm, which M5 at
this resistance carries in well under that. The extra level below a stage buffer is a further cell delay that the
gated branches do not have.

Trials
------

Each trial took run release-1.3's placed database (``3_place.odb`` and the stages before it, copied with their
content stamps) through the tree step alone (``make .../4_1_cts.odb``, four threads), on a scratch clone of commit
f117be6 with the change named. The figures are the tree step's own log lines: the trim target (the latest
register before the trims) and the latest register after the last trim round, both at SS on placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Branch drivers
     - Trims added, removed
     - Target (ps)
     - Latest after trims (ps)
   * - release-1.3
     - none
     - 16
     - 883, 192
     - 387
     - 396
   * - cts-a
     - branch drivers on the root buffer's and the divider buffer's nets only
     - 13
     - 975, 173
     - 369
     - 375
   * - cts-b
     - branch drivers for loads over 100 µm on every upper net
     - 7
     - 944, 201
     - 375
     - 384
   * - cts-c
     - cts-a, and a builder buffer of two or fewer loads below a stage buffer out (24 buffers)
     - 13
     - 739, 187
     - 365
     - 376
   * - cts-d
     - cts-c, and each trim target half a trim step (10 ps) below the latest register
     - 13
     - 761, 253
     - 355
     - 361

Read as built, with the script that gave 375.8 ps for release-1.3: cts-a 359.1 ps, cts-c 359.1 ps, cts-d
344.4 ps, against 356.4 ps for release-1.2 read the same way. The clock slew at TT on placement parasitics was the same in cts-c and cts-d as in release-1.3 (61.4 to 61.5 ps
at the worst register clock pin, a finger result register whose leaf is unchanged, and five pins over 50 ps in
each).
Setup at SS after the tree step: gate enables 10.9 ps and other endpoints 1.9 ps in cts-c, 0.8 and 8.7 ps in cts-d,
against 18.4 and 2.5 ps in release-1.3.

In cts-c and cts-d, the 24 stage subtrees lost their pass-through level, and the latest register moved from the
capture bank to a finger-search register (365 ps before the trims). cts-d's half-step aim leaves the trimmed
branches around the latest register rather than above it, since the second trim pass rounds each chain to the
nearest step.

Decision
--------

cts-d's changes went into ``flow/tree_spine.tcl`` (branch drivers on the root and divider nets only, the stage
subtree level out) and ``flow/cts_trim.tcl`` (``trim_aim``), and run release-1.4 lays out the design with them
(runs/release-1.4.rst).
