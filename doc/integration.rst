Trace decoder integration
=========================

The trace decoder is handed to chip integration as one hardened block,
``trace_decoder``, with a die of 1463.04 x 1122.66 um in IHP SG13G2 and
its eight SRAMs inside, in three revisions: revision A, the base; the
ECO B stepping, which adds the ring-overflow flags; and revision B, which
adds to the stepping the validity flags after an Error message (*Trace
decoder specification*, Revision B). A fourth database, the compact
derivative, has revision B's function in a die of 1333.92 x 1103.76 um
(Compact derivative, below), and a fifth, the 175 MHz grade, has it at
a 5.714 ns core clock in the compact derivative's die and pins (175 MHz
grade, below). A sixth, the deep-ring derivative, keeps 1,024 records per
core in eight 512x64 SRAMs in a die of 1970.40 x 1077.30 um (Deep-ring
derivative, below). ``make views`` writes every view of
revision A from its routed database into ``build/views/``, ``make
views-ecob`` those of the ECO B stepping into ``build/eco_b/views/``,
``make views-revb`` those of revision B into ``build/revb/views/`` and
``make views-compact`` those of the derivative into
``build/compact/views/`` and ``make views-fast`` those of the grade into
``build/fast/views/`` and ``make views-deep`` those of the deep-ring
derivative into ``build/deep/views/``; each then checks its timing models
and pin file.
The ports and their behaviour are in the interface description (*Trace
decoder interface*).

Release 2.0 lays out every database again from RTL with three repairs:
a register access whose frame spans a core reset is refused, a
watchpoint in the first armed cycle fires, and the aligner hunts after a
reset in which no valid beat was sampled. Dies, pin files and pin order
are unchanged; the cells, wires, timing and power figures of every
database moved a little. Views taken before release 2.0 must be written
again from the new databases. The figures below name the release whose
runs gave them; release 2.0's own are in the README and
``runs/release_2_0.rst``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``trace_decoder.gds``
     - the layout, merged with the kit's standard-cell and SRAM layouts
   * - ``trace_decoder.lef``
     - abstract with the outline, the signal pins and the TopMetal1
       supply pins; Metal1 to TopMetal1 are blocked over the whole die
   * - ``trace_decoder_CORNER.lib``
     - timing model of the functional mode, one for each corner
   * - ``trace_decoder_CORNER.spef``
     - extracted parasitics, one for each corner
   * - ``trace_decoder.v``
     - netlist without fill cells or supply pins, for simulation and
       flat timing
   * - ``trace_decoder_physical.v``
     - netlist with fill cells and the VDD and VSS connections, for LVS
   * - ``trace_decoder.func.sdc``, ``trace_decoder.shift.sdc``
     - constraints of each mode as the layout was timed, with the port
       budgets resolved to a register clock pin, so they need no helper
       script
   * - ``trace_decoder.pins``
     - the pin file: each pin group with its edge, layer and span, and
       the ports in order

The pin abstract carries the antenna areas of each pin, so the top
level's antenna check counts the block's gates and wires.

Corners
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Standard cells
     - SRAM
     - Wire capacitance
   * - ``slow_1p08V_125C``
     - slow, 1.08 V, 125 C
     - slow, 1.08 V, 125 C
     - nominal + 12%
   * - ``typ_1p20V_25C``
     - typical, 1.20 V, 25 C
     - typical, 1.20 V, 25 C
     - nominal
   * - ``fast_1p32V_m40C``
     - fast, 1.32 V, -40 C
     - fast, 1.32 V, -55 C
     - nominal - 12%

The kit has no SRAM view at -40 C, so the fast corner takes the one at
-55 C. The kit also has one set of extraction rules, and the slow and
fast parasitics scale its capacitance as sign-off does.

Each model is written in a session that has only its own corner loaded.
With both corners loaded, OpenROAD's model writer gave the fast model the
slow clock-to-output (2.93 ns against 1.11 ns on ``clk``), which hides
hold misses at the top. The models are written from the functional
constraints without ``set_driving_cell``, because the clock port's driver
would otherwise be counted into every arc. The handed-off SDC keeps the
drivers.

Timing at the pins
------------------

The models carry the clock latency inside the block as the shortest and
longest clock tree path. The early figure of ``clk`` is the SRAM
branch, which arrives ahead of the registers (*Trace decoder
specification*, Clock tree). Latencies are at zero slew on the clock
port, and clock-to-output is at 15 fF on every output, with the latency
included.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Corner
     - ``clk`` latency (ns)
     - ``ring_clk`` latency (ns)
     - ``clk`` to output (ns)
     - ``ring_clk`` to output (ns)
   * - ``slow_1p08V_125C``
     - 0.75 to 1.56
     - 1.03 to 1.09
     - 2.14 to 2.84
     - 1.62 to 3.09
   * - ``typ_1p20V_25C``
     - 0.46 to 0.96
     - 0.63 to 0.66
     - 1.32 to 1.73
     - 0.99 to 1.83
   * - ``fast_1p32V_m40C``
     - 0.30 to 0.61
     - 0.41 to 0.43
     - 0.86 to 1.09
     - 0.65 to 1.13

The figures come from ``make views`` on the clean clone of the release
run (README), and revision B's models (``make views-revb``) lie within
3 ps of them at every corner.
The latest ``clk`` output is ``scan_out[7]``, and the earliest is
``scan_out[3]``. On ``ring_clk`` the latest is ``ring_out`` and the
earliest ``scan_out[8]``. The port budgets are those of the
specification (Timing budgets), counted from the mean register clock
arrival.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Edge
     - Layer
     - Pins
     - Ports
   * - south
     - Metal2
     - 207
     - ``clk``, ``rst_n``, ``msg_*`` and ``rec_*``, in the interface
       description's order
   * - west
     - Metal3
     - 5
     - ``ring_*``
   * - east
     - Metal3
     - 20
     - ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``

No pin lies on the north edge, which the SRAM field fills.

Supply
------

The supply pins are the block's TopMetal1 straps, 48 for VDD and 48 for
VSS. They run north to south over the core from y = 11.1 um to about
1111.5 um, 4 um wide at a 30 um pitch, with each VSS strap 15 um east of
its VDD strap. Metal1 rails and the SRAMs' supply stripes join them
through stacked vias. TopMetal2 is not used in the block and belongs to
the top level.

The specification allows a static IR drop of 3% on each rail for the
chip, and the drops of the two levels add. We share it as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Budget per rail
     - Measured
   * - block, from its TopMetal1 straps to the cells and SRAMs
     - 1%
     - 0.03%, with every strap fed along its whole length at its pin
   * - top level, from the supply to the block's straps (TopMetal2,
       package)
     - 2%
     - not the block's to measure

The block keeps the smaller share because its grid is short and dense (a
TopMetal1 strap every 30 um over the whole core, Metal1 rails, stacked
vias down to the SRAM stripes), while the top level carries the whole
chip's current over longer paths. The 0.03% holds only for a grid that is
fed at every strap. Fed at fewer points, the drop along each strap grows,
so the top level must cross every strap with TopMetal2 at a pitch that
keeps the block within its 1%.

Supply current
--------------

The block has one supply, so VDD and VSS carry the same current. The
signed-off power is the mean over the bench's streaming window, two
messages a cycle with the output port always ready, with the SRAM banks
at their counted energy (``doc/plan.rst``, Power). Between bursts the
core clock keeps running and the banks' clocks stop, and the block draws
the register-read figure. Currents are at the typical corner's 1.20 V.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Streaming (mW)
     - Current (mA)
     - Banks (mA)
     - Clock network (mA)
     - Rest (mA)
     - Between bursts (mW, mA)
   * - revision A
     - 54.75
     - 45.6
     - 12.7
     - 7.0
     - 25.9
     - 30.5, 25.4
   * - ECO B stepping
     - 54.80
     - 45.7
     - 12.7
     - 7.0
     - 26.0
     - 30.6, 25.5
   * - revision B
     - 55.06
     - 45.9
     - 12.7
     - 7.1
     - 26.1
     - 30.7, 25.6
   * - compact derivative
     - 54.46
     - 45.4
     - 12.7
     - 6.8
     - 26.0
     - 30.3, 25.3
   * - 175 MHz grade
     - 67.21
     - 56.0
     - 15.8
     - 8.3
     - 31.9
     - 37.6, 31.3
   * - deep-ring derivative
     - 58.02
     - 48.3
     - 15.3
     - 7.6
     - 25.4
     - 30.7, 25.6
   * - low-power stepping, spared base
     - 36.34
     - 30.3
     - 10.8
     - 4.1
     - 15.3
     - 2.31, 1.9
   * - ECO C
     - 36.38
     - 30.3
     - 10.8
     - 4.1
     - 15.4
     - 2.31, 1.9

The streaming figures are the recorded ``power_mw`` of each
configuration (``runs/signoff.csv``, recorded run of c335a3e, and for the
spared base, ECO C and the deep-ring derivative their own recorded runs,
the derivative's that of its release 1.7 layout). The clock
network is the engine's clock class (tree buffers, clock gates and the
clock nets), and the flops' own clock pins are in the rest. The figures
between bursts come from an unrecorded run over the register reads that
follow the window (``runs/power.rst``), and for the low-power stepping
from its between-burst run, whose window is in its limits.

The workload stores 1.35 records a cycle (4,043 bank writes in the
window's 3,000 cycles), since four of its six sources are tracked cores.
We plan the supply for densest traffic at the fast corner, by part, as
an estimate.

* Banks. The count with the kit's fast SRAM Liberty (1.32 V, -55 C) over
  the same window, plus 0.65 more writes a cycle at the fast write
  energy, since at densest traffic both lanes carry tracked cores and two
  records are stored every cycle. The low-power stepping's banks also
  load their data pins on half the cycles instead of 34%, which adds 48%
  of its fast ``A_DIN`` count (1.57 mW).
* Clock network and rest. The window's figure times 1.21, the supply
  ratio squared, which an unrecorded run of the engine at the fast corner
  (1.32 V, -40 C) gave, so the current rises 1.10 times. The low-power
  stepping's write registers load on half the cycles instead of 34%,
  which adds 48% of their 1.84 mW (``runs/power.rst``) to its rest.

Each current is the part's power at 1.32 V divided by 1.32 V. The
densest write rate is the same 2 records a cycle at 175 MHz, so the grade
adds 8.95 mW.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Banks, fast count + densest (mW)
     - Banks (mA)
     - Clock network (mA)
     - Rest (mA)
     - Planning (mA)
   * - revision A
     - 20.57 + 7.15
     - 21.00
     - 7.73
     - 28.52
     - 57.3
   * - ECO B stepping
     - 20.57 + 7.15
     - 21.00
     - 7.74
     - 28.56
     - 57.3
   * - revision B
     - 20.57 + 7.15
     - 21.00
     - 7.80
     - 28.73
     - 57.5
   * - compact derivative
     - 20.57 + 7.15
     - 21.00
     - 7.44
     - 28.54
     - 57.0
   * - 175 MHz grade
     - 25.70 + 8.95
     - 26.25
     - 9.08
     - 35.12
     - 70.4
   * - deep-ring derivative
     - 25.81 + 9.54
     - 26.79
     - 8.41
     - 27.96
     - 63.2
   * - low-power stepping, spared base
     - 16.58 + 7.15 + 0.76
     - 18.56
     - 4.55
     - 17.68
     - 40.8
   * - ECO C
     - 16.58 + 7.15 + 0.76
     - 18.56
     - 4.56
     - 17.70
     - 40.8

The top level should plan for these currents: about 57 mA (76 mW) for
the configurations with 256x64 banks at 140 MHz, 63 mA for the deep-ring
derivative, 70 mA for the grade and 41 mA for the low-power stepping and
ECO C. The fast write energy is 78.4 pJ for the 256x64 bank and 104.6 pJ
for the 512x64 bank (table below).

The grid's electromigration check (*Trace decoder specification*,
Electromigration) spreads the IR run's currents, which follow the
window, and scales all of them by the largest of the three parts'
ratios between planning and window. That is the banks' ratio in every
configuration, 1.658 for the 256x64 configurations, 1.753 for the
deep-ring derivative and 1.717 for the low-power stepping and ECO C, so
the grid is judged at more than the plan: 75.6 mA for revision A, 75.7
for the ECO B stepping, 76.1 for revision B, 75.2 for the compact
derivative, 92.9 for the grade, 84.8 for the deep-ring derivative and
52.0 for the spared base and ECO C of release 1.9 (``runs/em.rst``).

To scale to other traffic, each bank access costs the energies below,
from the kit's Liberty (A_CLK energy per state). A drain read happens
only after a trigger, an idle clock is a bank's clock edge while the
other bank of its ring writes, and a data pin toggle is booked on every
bit of ``A_DIN`` that changes, whether or not the bank writes.

.. list-table::
   :header-rows: 1

   * - Access
     - 256x64, typical
     - 256x64, fast
     - 512x64, typical
     - 512x64, fast
   * - write (pJ)
     - 63.4
     - 78.4
     - 80.0
     - 104.6
   * - drain read (pJ)
     - 49.6
     - 65.4
     - 68.9
     - 87.0
   * - idle clock (pJ)
     - 0.53
     - 0.75
     - 0.55
     - 0.68
   * - data pin rise and fall (pJ)
     - 0.23 and 0.10
     - 0.36 and 0.31
     - 0.23 and 0.10
     - 0.29 and 0.27

What integration must do
------------------------

* Cross every TopMetal1 strap with TopMetal2 stripes of the same net and
  join them by vias (a macro grid with only ``add_pdn_connect`` serves).
* Give the block its real feed points, so that its IR drop can be run
  again with them in place of the pins.
* Route no TopMetal1 over the block.
* Balance the top's clock tree against the latencies above, with the
  block's registers at the late figure.
* Time the block with the model of each corner in a session of its own,
  and check hold at the fast corner.

Left to the top level
---------------------

The block's sign-off covers function, timing at three corners, the
router's DRC, the kit's DRC deck, LVS, antenna, static IR drop fed at
every strap, power on the streaming window and the DC current density of
its supply grid. These checks were not run on the block and must be run
on the chip.

* Fill and density. The block's GDS has filler cells but no metal fill,
  TopMetal2 is left to the top level, and the kit's density rules were
  not run on the block, since density is judged over windows that cross
  its edges.
* IR drop at the real feed points. The block's 0.03% holds with every
  strap fed along its length. The top's TopMetal2 pitch and via count
  decide the real drop, and the straps' currents change with it
  (``runs/em.rst`` bounds a strap fed at one end).
* Crosstalk delay and noise. The timing engine has no signal-integrity
  analysis, so coupling was not judged. The setup uncertainty of 0.21 ns
  in the functional SDC is the only margin held for it.
* Dynamic IR drop. Only the static drop was run. The banks' clock edges
  and the clock tree draw their charge within a few hundred picoseconds
  of each edge, which no run here has judged.
* Stuck-at coverage. No ATPG tool is installed. The nine scan chains are
  shift-tested on each final netlist, so the chains work, but no pattern
  set was written and its coverage is not known.
* Signal electromigration. The kit gives DC limits only, with no RMS or
  peak figure, so no signal net was judged. The clock nets' RMS currents
  are given as figures in the electromigration record.
* Temperature of the current-density limits. The kit's limits are set for
  105 C, and the block's slow corner is 125 C. The kit gives no figure at
  125 C, so the supply grid is judged at the 105 C limits. A chip that
  runs at 125 C must derate them itself.

ECO revisions
-------------

The ECO B stepping and revision B have the same outline, pins, pin order,
supply grid, clock tree and macro placement as revision A. Sign-off's
frozen check holds the clock tree, pins, pin order, outline, TopMetal1 and
TopVia1, and the project's floorplan check holds the macro placement and
the rest of the grid. The ECO B stepping adds 36 cells (4 registers) and
revision B 143 (16 registers); their views have the same files and ports.
What integration sees:

* In both, ``STATUS`` [23:16] reads the ring-overflow flags, and a write
  of 1 clears one (*Trace decoder interface*, Revision B).
* In revision B only, after an Error message of a tracked core, that
  core's next address and next timestamp are taken as absolute.
* The abstract's pins are those of revision A, pin for pin and shape for
  shape. The pin file is the one committed file that all three revisions
  hand off, so it is the same file in each views folder.
* The clock latencies and clock-to-output of their models lie close to
  revision A's; take them from each revision's own views all the same.

Which database the next stepping takes depends on the MCU vendor's
confirmation of ECO A's overrun behaviour:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Database
   * - confirmation late
     - the ECO B stepping, ``build/eco_b/`` and ``build/eco_b/views/``
   * - confirmation in time
     - revision B, ``build/revb/`` and ``build/revb/views/``

ECO A can follow later on the ECO B stepping's layout by the same ECO A
stage, because revision B is built exactly that way: its ECO A stage
starts from the stepping's database. All three revisions' views are built
from the same commit.

Compact derivative
------------------

The compact derivative is revision B's function in a smaller die, laid
out anew (*Trace decoder specification*, Compact derivative). At the
registers and ports it behaves as revision B. ``make views-compact``
writes the same set of views from its routed database into
``build/compact/views/``, with its own pin file. What differs for chip
integration:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Revision B
     - Compact derivative
   * - die (um)
     - 1463.04 x 1122.66
     - 1333.92 x 1103.76
   * - core (um), from the die's lower left corner
     - (10.08, 11.34) to (1452.96, 1111.32)
     - (10.08, 11.34) to (1323.84, 1092.42)
   * - ``msg_*`` on the south edge, x (um)
     - 53.28 to 587.04
     - 49.44 to 535.68
   * - ``clk``, ``rst_n`` on the south edge, x (um)
     - 688.32, 717.12
     - 627.36, 653.76
   * - ``rec_*`` on the south edge, x (um)
     - 803.52 to 1409.76
     - 732.48 to 1284.48
   * - ``ring_*`` on the west edge, y (um)
     - 121.38 to 231.42
     - 65.52 to 173.46
   * - test pins on the east edge, y (um)
     - 77.28 to 275.52
     - 43.68 to 195.30
   * - supply straps on TopMetal1
     - 48 VDD, 48 VSS
     - 44 VDD, 44 VSS
   * - SRAM banks 1
     - turned R270
     - mirrored (MXR90), pins still facing the channel

The pin order on each edge is revision A's, and the pins keep their
layers (Metal2 south, Metal3 west and east). The straps have revision A's
width, pitch and offset, and run over the derivative's core. Nothing lies
on the north edge.

The clock latencies and clock-to-output of the derivative's models, from
``make views-compact`` on the built clone of its recorded run (commit
9b14d7d), at zero slew on the clock port and 15 fF on every output:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Corner
     - ``clk`` latency (ns)
     - ``ring_clk`` latency (ns)
     - ``clk`` to output (ns)
     - ``ring_clk`` to output (ns)
   * - ``slow_1p08V_125C``
     - 0.69 to 1.36
     - 0.22 to 0.28
     - 1.83 to 2.76
     - 1.04 to 2.23
   * - ``typ_1p20V_25C``
     - 0.43 to 0.84
     - 0.14 to 0.18
     - 1.12 to 1.66
     - 0.63 to 1.31
   * - ``fast_1p32V_m40C``
     - 0.27 to 0.54
     - 0.10 to 0.12
     - 0.73 to 1.03
     - 0.41 to 0.80

The ring interface now sits beside its pins, so its clock arrives about
0.8 ns earlier at slow than in revision A, and the latest ``clk`` output
is ``rec_valid``. The top level must balance its tree against these
figures, not revision B's. The rest of "What integration must do" holds
unchanged.

175 MHz grade
-------------

The 175 MHz grade is revision B's function at a 5.714 ns core clock in
the compact derivative's die, with the same pins on the same edges at
the same positions and layers, and the same TopMetal1 supply straps
(*Trace decoder specification*, 175 MHz grade). It drops into the
compact derivative's place in the chip. ``make views-fast`` writes its
views into ``build/fast/views/`` and holds the abstract's pins (names,
directions, uses, layers and rectangles, the supply straps included) to
the compact derivative's abstract. At the registers and ports it behaves
as revision B, two messages and 64 message bits a cycle, so 11.2 Gb/s at
175 MHz. The external budgets stay in ns: 2.9 ns for the message input,
3.2 ns for the record output and ``rec_ready``, 18 ns for the ring.

What differs from the compact derivative is the clock inside. Five
buffers stand between the ``clk`` pin and the registers' tree, so that
the SRAM clocks can arrive about 1.1 ns ahead of the registers, and the
registers' clock arrives about 0.5 ns later. The models, from ``make
views-fast`` at zero slew on the clock port and 15 fF on every output:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Corner
     - ``clk`` latency (ns)
     - ``ring_clk`` latency (ns)
     - ``clk`` to output (ns)
     - ``ring_clk`` to output (ns)
   * - ``slow_1p08V_125C``
     - 0.80 to 2.06
     - 0.22 to 0.28
     - 2.59 to 3.41
     - 0.97 to 2.17
   * - ``typ_1p20V_25C``
     - 0.50 to 1.24
     - 0.14 to 0.18
     - 1.57 to 2.03
     - 0.59 to 1.28
   * - ``fast_1p32V_m40C``
     - 0.34 to 0.79
     - 0.10 to 0.12
     - 1.00 to 1.27
     - 0.38 to 0.78

The later register clock moves the models' arcs at the ``clk`` ports
together: clock-to-output grows by about 0.65 ns at slow, and the input
setup arcs shrink by about as much (``msg_valid`` -1.34 to -0.43 ns at
slow, against -0.58 to +0.35 ns), while the input hold arcs grow (0.80 to
1.71 ns, against -0.06 to 0.87 ns). The top level's tree must deliver
``clk`` to the grade that much earlier than to the compact derivative, or
balance against these figures. Its supply current is in the table of
Supply current above.

Deep-ring derivative
--------------------

The deep-ring derivative is revision B's function with 1,024 records per
core in two 512x64 banks each, laid out anew (*Trace decoder
specification*, Deep-ring derivative). At the ports it behaves as revision
B, except where the ring depth shows: drains and the overflow flag, and
from release 1.7 the drain's pace, three words every seven cycles with
the first one cycle later (*Trace decoder interface*, Deep-ring
derivative). ``make views-deep``
writes the same set of views from its routed database into
``build/deep/views/``, with its own pin file, and holds the abstract's
pins to that file's edges and order. What differs for chip integration:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Revision B
     - Deep-ring derivative
   * - die (um)
     - 1463.04 x 1122.66
     - 1970.40 x 1077.30
   * - core (um), from the die's lower left corner
     - (10.08, 11.34) to (1452.96, 1111.32)
     - (10.08, 11.34) to (1960.32, 1065.96)
   * - ``msg_*`` on the south edge, x (um)
     - 53.28 to 587.04
     - 127.20 to 653.76
   * - ``clk``, ``rst_n`` on the south edge, x (um)
     - 688.32, 717.12
     - 926.88, 965.76
   * - ``rec_*`` on the south edge, x (um)
     - 803.52 to 1409.76
     - 1180.32 to 1784.64
   * - ``ring_*`` on the west edge, y (um)
     - 121.38 to 231.42
     - 64.26 to 169.68
   * - test pins on the east edge, y (um)
     - 77.28 to 275.52
     - 42.84 to 190.68
   * - supply straps on TopMetal1
     - 48 VDD, 48 VSS
     - 65 VDD, 65 VSS
   * - SRAM banks
     - 256x64, bank 1 turned R270
     - 512x64, bank 1 mirrored (MXR90), pins facing the channel

The pin order on each edge is revision A's, on revision A's layers. The
straps have revision A's width and pitch. Nothing lies on the north edge.

Six buffers stand between the ``clk`` pin and the registers' tree, so that
the slower 512x64 read has its banks' clocks 1.29 to 1.31 ns ahead of the
mean register arrival (2.27 ns at slow), and the registers' clock arrives
about 0.6 ns later than in the compact derivative. The port budgets are
met from the mean arrival, but the top level sees the later
clock-to-output and must balance its tree against these figures. Release
1.7 laid the derivative out again with its drain's collection redesigned
(*Trace decoder specification*, Deep-ring derivative, Drain chain): the
die, pins, pin order, macros and TopMetal1 straps are release 1.4's, and
the abstract's pins are the same (``runs/deep_outline.txt``), but the
models changed. The models of release 1.7, from ``make views-deep`` at zero
slew on the clock port and 15 fF on every output, with release 1.4's in
brackets:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Corner
     - ``clk`` latency (ns)
     - ``ring_clk`` latency (ns)
     - ``clk`` to output (ns)
     - ``ring_clk`` to output (ns)
   * - ``slow_1p08V_125C``
     - 0.95 to 2.40 (0.95 to 2.27)
     - 0.23 to 0.28 (0.32 to 0.37)
     - 2.88 to 3.90 (2.73 to 3.42)
     - 0.94 to 2.39 (1.03 to 2.44)
   * - ``typ_1p20V_25C``
     - 0.60 to 1.46 (0.59 to 1.38)
     - 0.14 to 0.18 (0.20 to 0.24)
     - 1.75 to 2.33 (1.67 to 2.06)
     - 0.58 to 1.42 (0.63 to 1.45)
   * - ``fast_1p32V_m40C``
     - 0.41 to 0.95 (0.39 to 0.89)
     - 0.10 to 0.12 (0.14 to 0.16)
     - 1.13 to 1.46 (1.08 to 1.31)
     - 0.38 to 0.87 (0.41 to 0.89)

The lowest ``clk`` latency is that of the banks' early branch. The
latest ``clk`` output is ``scan_out[7]`` and the earliest ``rec_data[74]``;
the latest ``clk`` output is up to 0.48 ns later at slow than in release
1.4, and the top level must take the new models. The static IR drop is
0.031% on VDD and 0.027% on VSS, fed at every TopMetal1 pin. The supply
current is in the table of Supply current above.
The rest of "What integration must do" holds unchanged.

Low-power stepping
------------------

The low-power stepping is revision B's function with clock gates and
load enables in the compact derivative's die, with the same pins on the
same edges at the same positions and layers, and the same TopMetal1
supply straps (*Trace decoder specification*, Low-power stepping). It
drops into the compact derivative's place in the chip. ``make views-lp``
writes its views into ``build/lp/views/`` and holds the abstract's pins
to the compact derivative's abstract (234 of 234 match). Records,
``rec_valid``, ``rec_keep``, ``ring_out`` and every register read are
revision B's in every cycle, at the same budgets. Between records
``rec_data`` holds the last word sent (zero after reset), where the
compact derivative showed the word in its output stage. A receiver that
reads ``rec_data`` only with ``rec_valid``, as the interface asks, sees
no difference.

The spared base draws 36.2 mW on streaming traffic and 2.2 mW between
bursts, against the compact derivative's 54.5 and 30.3 mW, at typical
(Supply current above). The clock inside is deeper: 3,873 of the 3,986 flops sit behind
64 clock gates, each with a subtree of its own, so the registers' clock
arrives about 0.4 ns later than in the compact derivative at slow, and
``ring_clk``'s about 0.35 ns later, since the register ring's flops are
gated too. The models, from ``make views-lp`` at zero slew on the clock
port and 15 fF on every output:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Corner
     - ``clk`` latency (ns)
     - ``ring_clk`` latency (ns)
     - ``clk`` to output (ns)
     - ``ring_clk`` to output (ns)
   * - ``slow_1p08V_125C``
     - 0.93 to 1.80
     - 0.61 to 0.63
     - 2.29 to 3.14
     - 1.31 to 1.92
   * - ``typ_1p20V_25C``
     - 0.58 to 1.11
     - 0.38 to 0.39
     - 1.40 to 1.90
     - 0.80 to 1.16
   * - ``fast_1p32V_m40C``
     - 0.37 to 0.72
     - 0.25 to 0.26
     - 0.89 to 1.20
     - 0.52 to 0.73

The lowest ``clk`` latency is that of the banks' early branch. The
latest ``clk`` output is ``scan_out[6]`` and the earliest
``rec_data[15]``. The top level must balance its tree against these
figures, not the compact derivative's. The rest of "What integration
must do" holds unchanged.

From release 1.6 the stepping's database is the spared base: the same
function, die, pins, straps and budgets, with 508 spare cells and their
158 tie cells placed in 22 clusters and an ``ID`` whose 32 bits each sit
on a pair of tie cells (*Trace decoder specification*, Spare-cell fabric
and ECO C). The spares are counted apart from the 21,085 placed cells.
The latencies above are those of release 1.5's views and were not taken
again. The spared base's views (``make views-lp`` on a clean clone of
ea9efa7), whose abstract pins equal the compact derivative's, give
``clk`` to output 1.99 to 2.59 ns at slow, 1.21 to 1.57 ns at typical and
0.77 to 0.99 ns at fast, and ``ring_clk`` to output 1.33 to 2.58, 0.82 to
1.54 and 0.53 to 0.95 ns. The top level must balance against the spared
base's views, not release 1.5's.

Release 1.9 lays the spared base out again, with the same function, die,
pins, straps, spares and budgets, and its abstract's pins equal release
1.6's (234 of 234). Its tree is shallower, so the clock arrives earlier
and the models move: from ``make views-lp`` on the build of 8d0aa10,
``clk`` to output is 1.77 to 2.45 ns at slow, 1.08 to 1.48 ns at typical
and 0.70 to 0.93 ns at fast, and ``ring_clk`` to output 1.34 to 2.02,
0.82 to 1.22 and 0.54 to 0.77 ns, against release 1.6's 1.99 to 2.59 ns
at slow on ``clk``. The latest output is ``scan_out[6]`` and the earliest
``scan_out[0]``; the record port's outputs lie between. The top level
must take release 1.9's views. The static drop is 0.053% on VDD, its
worst point in core 1's channel, and 0.024% on VSS, and the block draws
36.3 mW streaming and 2.31 mW between bursts (Supply current above).

Release 2.1 changes the spared base's routed layout by a route ECO that
sizes and buffers cells on the register crossings and on ``rst_n``'s path
to the test-mode multiplexer, so that shift mode keeps +2.32 ns at slow.
Its die, pins, straps, spares and clock tree are unchanged, and the
abstract's pins equal the compact derivative's (234 of 234, ``make
views-lp`` on the release run's clone of e4bf008). The top level must take
release 2.1's views, whose netlist and parasitics carry the ECO's cells.

ECO C
-----

ECO C is the stepping's first change after tapeout: per-core overrun
flags in ``STATUS`` [27:24] and ``ID`` 0x5452_4402 (*Trace decoder
interface*, ECO C). Its database is the spared base's routed layout with
connections and wires changed by the metal-only stage, so it needs new
masks for Metal2, Metal3, Metal4, Via1, Via2 and Via3 only. Metal1, Cont
and every layer below it, Via4, Metal5, TopVia1 and TopMetal1 are the
base's, which sign-off's frozen check and the project's GDS comparison
hold (``runs/eco_c.rst``). Pins, pin order, outline, supply straps, the
clock tree and every cell's place are unchanged, so the ECO drops into
the stepping's place with the same abstract and supply. ``make
views-lp-ecoc`` writes its views into ``build/lp_ecoc/views/`` and holds
the abstract's pins to the compact derivative's (234 of 234 match). Its
clock to output is within 0.02 ns of the spared base's at every corner
(``clk`` 1.77 to 2.45 ns at slow in release 1.9).

The ECO takes 75 of the 508 spares and passes over one. What is left for
the next change, by region, where every pin of every spare that ECO C
leaves is reachable under its wiring (``runs/eco_c.rst``):

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Region (clusters)
     - Left
     - By type
   * - register file and ring (``west_0`` to ``west_3``)
     - 83 of 116
     - inv 12, nor2 12, mux2 4, a21oi 4, a22oi 8, nand3 4, nand2 4,
       o21ai 4, nor3 4, nor4 4, and4 4, xnor2 4, buf_4 3, buf_8 4, delay 4,
       scan flops 4
   * - state registers (``state_0`` to ``state_3``)
     - 104 of 116
     - inv 16, nor2 12, mux2 16, a21oi 8, a22oi 8, nand3 4, nand2 4,
       o21ai 4, nor3 4, nor4 4, and4 4, xnor2 4, buf_4 4, buf_8 0, delay 4,
       scan flops 8
   * - field decoders (``decoder0_0`` to ``decoder1_1``)
     - 86 of 116
     - inv 12, nor2 8, mux2 8, a21oi 8, a22oi 8, nand3 4, nand2 4, o21ai 4,
       nor3 2, nor4 2, and4 2, xnor2 4, buf_4 4, buf_8 4, delay 4, scan
       flops 8
   * - each ring's channel (``channelN_0``, ``channelN_1``)
     - 32 of 32 each
     - two of every type
   * - the drain (``drain_0``, ``drain_1``)
     - 32 of 32
     - two of every type
   * - all
     - 433 of 508
     - inv 50, nor2 42, mux2 38, a21oi 30, a22oi 34, nand3 22, nand2 22,
       o21ai 22, nor3 20, nor4 20, and4 20, xnor2 22, buf_4 21, buf_8 18,
       delay 22, scan flops 30

That is still more than ECO A, the largest change so far, needs of every
type. The spare flops left sit on free-running leaves, on the core
reset's tree and on the scan chains, so a later ECO's flops need no new
clock, reset or scan connection.

Checks
------

``make views``, ``make views-ecob`` and ``make views-revb`` fail unless
each model reads in OpenSTA, carries each of the 232 port bits of the
netlist with its direction, its clock-to-output, early and late on both
clocks, falls from the slow corner through the typical one to the fast
one, and the pin file places every port bit. The check was seen to fail
on a fast model written with both corners loaded and on a cut-off model.
For the two ECO revisions it also compares each pin of the abstract
(name, direction, use, layers and rectangles) with revision A's
abstract; ``make check-views-selftest`` shows that comparison failing on
a copy of revision A's abstract with one pin rectangle moved, one pin
left out and one input turned into an output. The handed-off functional
SDC, read with the netlist and the slow SPEF in OpenSTA alone, gave the
same slack as the layout session (+0.95 ns setup, +0.29 ns hold).

For the 175 MHz grade and the low-power stepping it compares each pin of
the abstract with the compact derivative's (234 of 234 match), and ``make
check-views-fast-selftest`` and ``make check-views-lp-selftest`` show that comparison failing on a copy of
the compact derivative's abstract with one pin rectangle moved, one pin
left out and one input turned into an output.

For the compact derivative the view check holds each pin of the abstract
to its pin file's edge and layer, in the file's order along the edge;
``make check-views-compact-selftest`` shows it failing on a pin file with
two south pins swapped and on one with the ring group moved to the east
edge.

Not checked here are the abstract against the GDS, which only the top
level's LVS shows, and the models against flat timing of the top.
