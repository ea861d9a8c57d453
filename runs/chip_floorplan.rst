.. ------------------------------------------------------------------
.. chip_floorplan.rst   First chip floorplan
.. ------------------------------------------------------------------

First chip floorplan
====================

1. Result
---------

The chip floorplan holds the pad ring, the core ring and the core
block, which is placed in the middle from its abstract of the placed
core. ``signoff run signoff/veneer_chip.toml --early`` on the chip's
synthesised netlist ends in SIGNOFF PARTIAL with nothing failing.
The core's TopMetal straps are not yet joined to the core ring.

2. Outline
----------

The die follows from the core edge of 1870 um, as the table shows.

================================  ==========
Item                              Size (um)
================================  ==========
Seal ring offset                  70
Bond pad                          70
Pad                               180
Core ring channel                 60
Core block                        1870
Die                               2630
================================  ==========

The pads are placed by name (``u_pad_<side><place>_<signal>``): 15 on
the west, 13 on the north, 19 on the south and 19 on the east side,
spread evenly, with I/O filler between every two pads, corner cells
and bond pads. Two 20 um rings on TopMetal1 and TopMetal2 fill the
channel, each core supply pad joined to them by a strap.

3. Faults on the way
--------------------

The first synthesis read the core's RTL as a black box, and the
blackbox carried the generate variables of ``veneer_core`` as
parameters, which its Liberty view lacks::

    ERROR: Module `veneer_core' referenced in module `veneer_chip' in cell `u_core'
           does not have a parameter named 'c'.

The chip now reads ``rtl/veneer_chip.sv`` alone and takes the core
from its abstract Liberty. A core ring drawn as the chip's own grid
came out empty (``PDN-0232``), because the block covers the whole core
area; it is drawn as the block's ring instead.

The first early sign-off failed on the pads' views and on the idle
ports of each mode::

    fail views: 2 cells or macros on signal nets have no Liberty view:
         sg13g2_IOPadIn, sg13g2_IOPadOut30mA
    fail endpoints/func: 28 endpoints are unconstrained: IRQ, SPI_MISO, ...

The pads' Liberty now stands as each corner's ``extra_lib``, and the
scan ports in func and the functional ports in shift carry loose
delays on a clock of that mode.

4. Not checked
--------------

``check_power_grid`` fails on VDD and VSS of the chip, because the
core's straps end at the block edge, 4 um short of the inner ring, and
the core block's supply pins are on no chip wire yet. The chip was not
placed or routed, and its timing against the core's Liberty was not
run: the abstract gives a typical view only, which sign-off derates
by 10% and which is left out of the early run.
