Cuprite-SISO integration notes
==============================

Cuprite-SISO is delivered as one hardened block, ``cuprite_siso``, of about
3.2 x 2.15 mm with its power pins on TopMetal1. It sits between the front end
on its west edge and the outer decoder's interleaver on its east edge, and is
programmed over the chip's register ring on its south edge. The ports,
registers and protocols are specified in ``doc/interface.rst``. These notes list
what the chip must provide around the block.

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
* The ring controller writes PORTS with 1 only once STATUS shows the switch done
  and both neighbours run on the selected clock. It does the same after a core
  reset, when the block comes back in mode A.
* The outer decoder returns one a priori pass, in ascending symbol order and
  starting with ``apr_first``, for every extrinsic pass that is not marked
  ``ext_last``. It returns none for a marked pass, and never offers a priori
  words for the first iteration of a codeword.
* The front end starts every codeword with ``cnt_first``. It takes
  ``tc_phase`` on the cycle of ``tc_valid``, which has no ready.

Register ring
-------------

A message carries no node field, so the block's node decodes every message
that reaches it. It must be the only register node on its ring, or the chip's
ring must route to it only the messages meant for it. The node adds exactly one
clk_ring cycle of latency. Both resets must be held low for at least 160 ns.

Clocks
------

clk_a, clk_b, clk_ring and clk_scan enter on the south edge, and the block is
timed with each driven by an sg13g2_buf_8. Insertion delay inside the block is at most 3.0 ns to every
register and SRAM clock pin in func_a and func_b at every corner, and the two
modes agree within 0.2 ns. The port budgets count from the mean clock arrival
at the block's port registers. The neighbours' clock trees must therefore reach
their own port registers with the latency given in the block's Liberty views,
within the same 0.2 ns in both modes. Measured latencies per mode will be
recorded in ``runs/`` with the routed block.

In scan_mode each of clk_a, clk_b and clk_ring is replaced by clk_scan at a test
mux at the block's root. ``scan_mode`` is static during a test, and the eight
chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``.

Power
-----

The block's grid has Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps, 2.2 um wide with a VDD and a VSS strap every 75.6 um. The
TopMetal1 straps are the block's power pins. TopMetal2 is left entirely to the
top.

The feed points of the block are the crossings of the top's TopMetal2 straps
with the block's TopMetal1 straps. The top must run a VDD and a VSS TopMetal2
strap at least every 100 um, east to west across the whole block. Every
TopMetal1 strap then has a feed point at least every 100 um along it, and no
point of the grid is more than 50 um of TopMetal1 from one. This is the
assumption under the block's IR-drop figure, which sign-off computes with a
source at each of these crossings and holds to 3% per rail. The drop in the
top's own grid down to the feed points adds to it and must fit the chip's share
for the top.

Hand-off views
--------------

``make`` builds each view from the routed block. None of them is built yet.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Merged layout with the kit's cells and SRAMs
   * - LEF
     - Abstract with signal pins on the block's edges (Metal2 and Metal3), power
       pins on TopMetal1, and obstructions on Metal1 to TopMetal1
   * - Liberty
     - One timing model per functional mode (func_a, func_b), each at the slow,
       typical and fast corners
   * - Netlist
     - Final Verilog netlist with scan chains and the clock tree
   * - SPEF
     - Parasitics per corner, slow with maximum RC and fast with minimum RC
   * - SDC
     - Constraints per mode (func_a, func_b, scan_shift), each exception with
       its reason

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West, lower part
     - ``cnt_data[63:0]``, ``cnt_first``, ``cnt_valid``, ``cnt_ready``,
       ``tc_phase[11:0]``, ``tc_valid``
     - 80
   * - East
     - ``apr_data[79:0]``, ``apr_first``, ``apr_valid``, ``apr_ready``,
       ``ext_data[95:0]``, ``ext_first``, ``ext_last``, ``ext_valid``,
       ``ext_ready``
     - 183
   * - South, west part
     - ``ring_in[7:0]``, ``ring_in_start``, ``ring_out[7:0]``,
       ``ring_out_start``, ``rst_core_n``, ``rst_ring_n``, ``scan_mode``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 38
   * - South, near the centre
     - ``clk_a``, ``clk_b``, ``clk_ring``, ``clk_scan``
     - 4
   * - North
     - none
     - 0
