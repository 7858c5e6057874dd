Cuprite-SISO integration notes
==============================

Cuprite-SISO is delivered as one hardened block, ``cuprite_siso``, of
3010.56 x 2007.18 um with its power pins on TopMetal1. It sits between the
front end on its west edge and the outer decoder's interleaver on its east
edge, and is programmed over the chip's register ring on its south edge. The
ports, registers and protocols are specified in the interface specification
(Cuprite-SISO interface). These notes list what the chip must provide around
the block and what the hand-off views contain.

The clock, power and view-check figures in these notes come from the routed
layout of commit 837fd9e (runs r34 and r35), which the committed views
describe. The
pin map and the per-interface port timing tables were taken from the layout of
run r08; the pins have not moved since, and the port figures differ by the
changes of the clock tree noted in the run records.

Pins
----

Signal pins are 0.72 x 0.20 um shapes on Metal3 on the west and east edges and
0.20 x 0.72 um shapes on Metal2 on the south edge. Positions are along the
edge, from the block's lower left corner. The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
     - Pins
   * - West
     - Metal3
     - ``tc_phase[11:0]``, ``cnt_data[63:0]``, ``cnt_first``, ``cnt_valid``,
       ``tc_valid``, ``cnt_ready``
     - y 238.56 to 309.12
     - 80
   * - East
     - Metal3
     - ``apr_valid``, ``apr_ready``, ``apr_first``
     - y 690.48 to 698.88
     - 3
   * - East
     - Metal3
     - ``apr_data[79:0]``, ``ext_data[95:0]``, ``ext_first``, ``ext_last``,
       ``ext_valid``, ``ext_ready``
     - y 750.12 to 1360.80
     - 180
   * - South
     - Metal2
     - ``scan_in[7:0]``
     - x 30.72 to 37.44
     - 8
   * - South
     - Metal2
     - ``scan_en``
     - x 1368.00
     - 1
   * - South
     - Metal2
     - ``scan_out[7:0]``, ``ring_out[7:0]``, ``ring_out_start``,
       ``ring_in[7:0]``, ``ring_in_start``, ``rst_ring_n``, ``rst_core_n``,
       ``scan_mode``
     - x 1497.60 to 1578.24
     - 29
   * - South
     - Metal2
     - ``clk_a``, ``clk_b``, ``clk_ring``, ``clk_scan``
     - x 1609.92 to 1612.80
     - 4
   * - Over the die
     - TopMetal1
     - ``VDD``, ``VSS``
     - straps, see Power
     - 2

Neighbours
----------

The front end and the outer decoder run synchronously on whichever of clk_a and
clk_b the block has selected. A mode switch is therefore made with every
handshake idle, and the neighbours take part in it:

* During a switch the front end holds ``cnt_valid`` low, and the outer decoder
  holds ``apr_valid`` and ``ext_ready`` low. They may go idle before or after
  the MODE write. After the switch they drive from the selected clock.
* The outer decoder must accept that ``ext_valid`` falls without a transfer when
  the block closes its ports. The withdrawn word is offered again first when
  the ports reopen.
* The ring controller writes PORTS with 1 only once APPLIED counts the MODE
  write and a STATUS read after that shows the switch done, and both
  neighbours run on the selected clock. After a core reset, when the block
  comes back in mode A, it waits instead for a STATUS read that is answered
  0x01 and no longer reads 0x0003.
* The outer decoder returns one a priori pass, in ascending symbol order and
  starting with ``apr_first``, for every extrinsic pass that is not marked
  ``ext_last``. It returns none for a marked pass, and never offers a priori
  words for the first iteration of a codeword.
* The front end starts every codeword with ``cnt_first``. It takes
  ``tc_phase`` on the cycle of ``tc_valid``, which has no ready.

Port timing
-----------

The block is timed against budgets at its ports, which count from the mean
clock arrival at the block's port registers. Inputs are driven by an
sg13g2_buf_4, clocks by an sg13g2_buf_8, and outputs carry 20 fF. The SDC
views hold these budgets with every exception and its reason.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - func_a (9.009 ns)
     - func_b (10.417 ns)
   * - ``cnt_data``, ``cnt_first``, ``cnt_valid`` in, ``cnt_ready`` out
     - clk_core
     - 3.6 ns
     - 4.2 ns
   * - ``tc_phase``, ``tc_valid`` out
     - clk_core
     - 4.054 ns (45%)
     - 4.688 ns (45%)
   * - ``apr_`` and ``ext_`` ports, both directions
     - clk_core
     - 4.5045 ns (50%)
     - 5.2085 ns (50%)
   * - ``ring_`` ports, both directions
     - clk_ring
     - 16 ns
     - 16 ns
   * - ``scan_in`` in, ``scan_out`` out
     - clk_core
     - 3.604 ns (40%)
     - 4.167 ns (40%)

Every port has a minimum delay of 0. The resets are asynchronous. Their
release is bounded by a maximum delay of one core period to the synchronizers
of every domain, with no hold check.

The Liberty views give these figures at the block's pins, counted from an edge
at the clock pin, for a zero slew at the pins and the 20 fF load. Setup and
hold are the worst over the bits of each group, in ns. Clock to output is
given as a top reads it with the modes' 5% derate, so the late figure is the
largest and the early figure the smallest over the group. func_b reads within
2 ps of func_a at every corner.

.. list-table::
   :header-rows: 1

   * - Ports (func_a)
     - Figure
     - slow
     - typ
     - fast
   * - ``cnt_data``, ``cnt_first``, ``cnt_valid``
     - setup / hold
     - -1.015 / 1.758
     - -0.621 / 1.062
     - -0.391 / 0.671
   * - ``apr_data``, ``apr_first``, ``apr_valid``
     - setup / hold
     - -1.091 / 1.772
     - -0.680 / 1.090
     - -0.449 / 0.694
   * - ``ext_ready``
     - setup / hold
     - 1.217 / 1.609
     - 0.678 / 0.990
     - 0.374 / 0.644
   * - ``ring_in``, ``ring_in_start``
     - setup / hold
     - 2.311 / 0.166
     - 1.385 / 0.113
     - 0.855 / 0.085
   * - ``cnt_ready``
     - clock to output, late / early
     - 5.028 / 4.447
     - 2.989 / 2.633
     - 1.847 / 1.639
   * - ``tc_phase``, ``tc_valid``
     - clock to output, late / early
     - 4.566 / 3.689
     - 2.741 / 2.208
     - 1.711 / 1.399
   * - ``apr_ready``, ``ext_data``, ``ext_first``, ``ext_last``, ``ext_valid``
     - clock to output, late / early
     - 4.624 / 3.109
     - 2.765 / 1.926
     - 1.726 / 1.248
   * - ``ring_out``, ``ring_out_start``
     - clock to output, late / early
     - 1.752 / 1.489
     - 1.081 / 0.922
     - 0.708 / 0.603

The large hold figures and the negative setup figures come from the clock
insertion delay inside the block, which the short data paths from the pins to
the port registers do not have. The neighbours'
trees must therefore reach their own port registers with a matching latency.

Clocks
------

clk_a, clk_b, clk_ring and clk_scan enter on the south edge, next to each
other. Insertion delay inside the block is at most 3.0 ns to every register
and SRAM clock pin in func_a and func_b at every corner, and the two modes
agree within 0.2 ns. The port budgets count from the mean clock arrival at the
block's port registers, so the neighbours' clock trees must reach their own
port registers with the latency that the block's Liberty views give (their
minimum and maximum clock tree paths), within the same 0.2 ns in both modes.

In scan_mode each of clk_a, clk_b and clk_ring is replaced by clk_scan at a
test mux at the block's root. ``scan_mode`` is static during a test, and the
eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``.

Clock insertion delay per mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay per mode, from the run record Insertion delay per mode
(run r34), in ns:

======  ======  =========================  =========================
Mode    Corner  Registers min/mean/max     SRAMs min/mean/max
======  ======  =========================  =========================
func_a  slow    2.262 / 2.570 / 2.758      2.423 / 2.522 / 2.621
func_a  typ     1.477 / 1.661 / 1.790      1.577 / 1.639 / 1.722
func_a  fast    1.019 / 1.138 / 1.234      1.083 / 1.126 / 1.200
func_b  slow    2.256 / 2.564 / 2.752      2.417 / 2.516 / 2.615
func_b  typ     1.473 / 1.656 / 1.786      1.573 / 1.635 / 1.718
func_b  fast    1.016 / 1.135 / 1.231      1.080 / 1.123 / 1.197
======  ======  =========================  =========================

Modes A and B differ by at most 0.006 ns at any core clock pin, and the skew
over the core clock's pins is 0.496 ns at the slow corner. A top that balances
its tree against the block should take the mean (2.57 ns at the slow corner)
for the port registers. The pad clocks clk_a and clk_b drive the test mux at
the block's root directly, with no buffer at the pin, so their pin load is a
mux2_2 input and its wire.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low. Each asserts at once in its
own domain and is released through two-stage synchronizers. The other end of
the ring handshakes sees it later, on its own clock edges (interface
specification, Resets). The chip may drive them from any clock or none.

* Each reset must be held low for at least 160 ns, alone or together with the
  other. That is four clk_ring periods, the slowest clock that a reset must
  clear.
* A core reset alone returns the core to mode A with its ports closed. The ring
  controller opens them by writing PORTS with 1, as after a switch.
* A ring reset alone leaves the core and its mode as they are, and discards core
  writes still queued in the ring node. APPLIED tells the controller which
  writes landed.
* No port accepts or offers a transfer while the logic behind it is in reset.

What each reset does, alone and together, is specified in the interface
specification (Cuprite-SISO interface, section Resets).

Register ring
-------------

A message is four bytes on consecutive clk_ring cycles, with ``ring_in_start``
on byte 0. It carries no node field, so the block's node decodes every message
that reaches it. It must be the only register node on its ring, or the chip's
ring must route to it only the messages meant for it. The node adds exactly
one clk_ring cycle of latency. The message format, the register map and the
rules for core writes are in the interface specification (Cuprite-SISO
interface, sections Register ring, Register map and Core writes).

Keep-outs and routing layers
----------------------------

The block routes signals on Metal1 to Metal5 and its grid on Metal5 and
TopMetal1. The LEF view closes each of Metal1 to Metal5 and TopMetal1 over
the whole die, so the top may route over the block only on TopMetal2 and must
reach the signal pins from outside the outline. TopMetal2 is free over the
whole block, and the top's power straps on it feed the block (see Power).

Antenna rules
-------------

Sign-off's DRC leaves the antenna rules aside. ``make check-antenna`` judges
the block's GDS with a stricter copy of the kit's antenna deck, in which a
diode protects a gate only through the layers made so far
(``scripts/check_antenna.py``). The GDS of the released layout passes with no
marker (run r22). The nets from the block's input pins have no diode inside
the block, so they pass with no credit for the top's drivers; the top's own
wire to each pin is the top's to judge, with the antenna figures of the LEF
view.

SRAM test pins
--------------

The twelve SRAMs have no test port at the block's boundary. In each SRAM
wrapper the BIST port is tied inactive (``A_BIST_EN``, ``A_BIST_MEN``,
``A_BIST_WEN`` and ``A_BIST_REN`` at 0, with the BIST clock, address, data
and mask at 0), the bit mask ``A_BM`` is tied to all ones, and ``A_DLY`` is
tied to 1. The SRAMs are therefore not testable from the chip, and the scan
chains stop at their pins.

Power
-----

The block's grid has Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps, 2.2 um wide with a VDD and a VSS strap every 75.6 um. The
Metal5 and TopMetal1 straps are the block's power pins. TopMetal2 is left
entirely to the top.

The top must feed the block at the crossings of its own TopMetal2 straps with
the block's TopMetal1 straps. It must run a VDD and a VSS TopMetal2 strap at
least every 100 um, east to west across the whole block, with a via to every
TopMetal1 strap of the same net that it crosses. Every TopMetal1 strap then has
a feed point at least every 100 um along it. Sign-off computes the block's
static drop with an ideal source at each of these crossings.

Of the 3% allowed on each rail, the block takes 2.4% (28.8 mV) at most,
measured from those feed points, and keeps the rest for later ECOs. Its
measured drop is far below that (see the README's table). The drop in the
top's grid down to the feed points adds to the block's, and must fit the
chip's own allowance for the top.

Hand-off views
--------------

``make views`` writes every view from the routed layout, and ``make
check-views`` holds the LEF, the Liberty and the SDC views to it. The LEF, Liberty and
SDC views are small text views that a top can take, so the repository keeps
copies in ``views/``, each with a first line that names its generator. ``make
views-commit`` refreshes them from a build. The GDS, the netlist and the SPEF
stay in the build folder.

.. list-table::
   :header-rows: 1

   * - View
     - Use
     - Check
   * - GDS
     - Merged layout with the kit's cells and SRAMs, for the chip's GDS
     - DRC and LVS at sign-off, with the SRAMs as the kit's layouts
   * - LEF
     - Abstract for the top's floorplan and router: size, pins, obstructions
     - check-views: size, pin names, directions, shapes, layers and edges
       equal to the routed DEF, and each layer that the DEF uses closed over
       the whole die and no other
   * - Liberty (func_a, func_b at slow, typ and fast)
     - Timing model for the top's static timing in each functional mode
     - check-views: every setup, hold and clock-to-output figure against flat
       timing of the routed block at its corner and mode
   * - Netlist
     - Final Verilog netlist with the scan chains and the clock tree, for
       simulation and flat timing at the top
     - Equivalence with the RTL and the scan shift simulation
   * - SPEF (slow, typ, fast)
     - Parasitics of the routed block at each RC corner, slow with maximum and
       fast with minimum RC, for flat timing at the top
     - The flow's own extraction, written once for each RC corner. The Liberty
       check times the routed block with them
   * - SDC (func_a, func_b, scan_shift)
     - The mode's constraints with every exception and its reason,
       standalone, with each port budget counted from a reference register
     - check-views: read in a plain timer, and every port delay against
       sign-off's reading of the mode at each corner

The SDC views source no file. The clock unit's pins are written by name, and
every port budget names one register clock pin as its ``-reference_pin``, the
one whose clock arrival stays nearest the mean of its clock's registers at the
slow, typical and fast corners, so one file serves every corner and the top's
timer takes the arrival at that pin through its own tree. check-views reads
each view in OpenSTA with the sign-off installation hidden and holds every
input and output delay, as the arrival or required time that it implies at the
port, to sign-off's reading of the mode's constraints on the same layout within
5 ps at each corner, which covers the reference register's gap to each
corner's mean (at most 2.0 ps on the current layout, given in the view) and
that of sign-off's own choice (under 0.2 ps).

Each timing model is written in a session with one corner loaded, because the
fast model takes the slow clock-to-output when several corners are loaded. It
is written from a copy of the mode's constraints without ``set_driving_cell``,
since the driving cell's delay would otherwise be counted into every arc. A top
must note these conventions of the models:

* Setup and hold figures include the modes' 5% derate (early 0.95, late 1.05)
  and no clock uncertainty. The top adds its own uncertainty.
* Clock-to-output tables carry no derate, so the top derates them as any cell.
  Each output has two clock-to-output groups: the one with an ``sdf_cond``
  holds the early delays and the other the late ones.
* The resets' arcs time their release as recovery against each clock. The
  block's actual bound is the maximum delay to the synchronizers in the SDC
  view, and the top should time the resets from that.
* Paths that end at a synchronizer's first stage are left out of the models.

Checks of the views
~~~~~~~~~~~~~~~~~~~

Flat timing for the Liberty check is the routed DEF with the corner's SPEF and
the mode's constraints in an OpenROAD session, with the same copy of the
constraints as the model and no clock uncertainty. Each port takes a zero
delay against the clock of its arcs, and a model figure passes within 1% or
10 ps of the flat one. Ports held by case analysis (``scan_mode``,
``scan_en``) and the resets are listed and not compared. A port that flat
timing reaches and the model lacks is a mismatch.

The load axis of a clock-to-output table is the total capacitance on the net,
and each output pin of a model carries the capacitance of the block's own wire
to the port (5.4 to 5.8 fF on the ring outputs), which a top's timer adds to
its load. The check reads every table at the mode's output load plus that pin
capacitance. Read at the output load alone, as a first version of the check
did, every clock-to-output figure came out 5 to 36 ps low, and the short ring
outputs (about 1.7 ns) missed by up to 1.6%. The model itself was right: read
as the only cell of a one-instance wrapper with the same clock, load and
derates, it gave the flat figure of ``ring_out[7]`` at the slow corner within
0.4 ps (1.7429 against 1.7425 ns).

With the layout of r18 (commit 68d71e7) the models as r18 wrote them missed
on one port, the hold requirement of ``ring_in_start`` against clk_ring, by up
to +22.2 ps at the slow corner (+13.3 ps at typical, +10.6 ps at fast). The
models agreed to 0.1 ps with the timing of the router, which writes them; the
two timers differ on one gate of that port's hold path. Synthesis decodes the
ring header with an a22oi_1 whose B1 and B2 carry ``ring_in_start`` and its
complement (their AND term is always 0). The router's timer takes two inputs
that carry one signal as switching together, which on the early side makes the
gate faster (0.1115 ns against 0.1446 ns at the slow corner), while sign-off's
timer takes each input alone. A first reading put the difference down to the
choice among the gate's state-dependent arcs, which the delay reports of both
timers disproved: both take the same arc of the table.

The models are meant to give the block as sign-off times it flat, so they are
now written with each input timed alone (``flow/views.tcl``). The layout stages keep the router's default, which is
the stricter side for hold inside the block. Written that way, every view
passes ``make check-views``, on the layout of r18 in the release runs r20
(commit 021b8fe) and r23 (commit c014f05), and on the layout of r24 (commit
3e3b1a2) in r24, in the release run r25 (commit cf909c2) and in r26 (commit
e5dc8b3). On the layout of commit 837fd9e (r34 and r35) they pass with these
figures:

=====================  ================  ==================  ======
Models                 Figures compared  Largest difference  Result
=====================  ================  ==================  ======
func_a slow            1188              +5.3 ps             PASS
func_a typ             1188              -2.2 ps             PASS
func_a fast            1188              +1.7 ps             PASS
func_b slow            1188              +4.9 ps             PASS
func_b typ             1188              -2.3 ps             PASS
func_b fast            1188              +1.6 ps             PASS
=====================  ================  ==================  ======

On the layout of r31 (commit e8c9794) the largest difference was +7.1 ps, a
late clock-to-output figure of ``ext_data[74]`` (3.6700 against 3.6629 ns), on
that of r24 +7.2 ps, on ``tc_phase[0]``, and on that of r18 +6.8 ps, on the
same figure. The LEF
passes with 307 pins, 3010.56 x 2007.18 um and obstructions on Metal1 to
TopMetal1. On the layout of r16 the models, written with the router's
default, passed too (largest difference +7.9 ps at the slow corner, a hold
figure of ``ring_in[0]``).

The check still reads
each table at zero transition on its slew axes, as both the models and flat
timing see it with no driving cell, and interpolates between load points on
its own rather than timing the model in a wrapper.

The check was seen to fail on bad inputs. A LEF with one pin moved by 0.48 um
and the Metal5 obstruction taken out, and a typical model put in place of the
slow one, each gave VIEWS FAIL with the pin, the layer and the figures named.
So did a slow model with the late rise of ``ring_out[3]`` put 3% high (one
mismatch, 1.9025 against 1.8467 ns) and one with that pin's capacitance set to
zero (four mismatches).

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The inside of the SRAMs in DRC and LVS, which are taken as the kit delivers
  them.
* The models at slews other than zero and at loads other than 20 fF, and their
  clock tree paths, pulse widths and minimum periods.
* Timing of the resets through the models, and the scan_shift mode, which has
  no model.
* The SPEF views against another extraction, and the GDS against the LEF.
* Antenna figures in the LEF, which the top's router reads as written.
