.. ------------------------------------------------------------------
.. core_floorplan.rst   First floorplans of the core
.. ------------------------------------------------------------------

First floorplans of the core
============================

1. Result
---------

The core floorplan passes the flow checks and
``scripts/check_floorplan.py``. Two faults of the first attempts were
mended on the way: the power grid could not reach the rails between
the two south-row SRAM pairs, and global placement left cells across
the keep-out edge. A third decision moved the SRAM pairs against the
central channel once the core had outgrown the 1760 um plan. These
runs were made at eight channels on a 2120 um core; the rules carry
over to the six-channel core of 1870 um unchanged.

2. SRAM pairs against the channel
---------------------------------

At 1760 um the four SRAMs of a row and the 84 um channel fill the
edge, so the pairs stand both at the core edge and at the channel. At
2120 um they cannot do both. The pairs were placed against the
channel, which keeps the channel at 84 um and the history SRAMs close
to the product unit, the clock root and the BIST controller in the
middle. The first attempt, with the pairs at the core edges, left a
453 um gap, which the channel check of ``check_floorplan.py`` failed::

    FAIL  channel        south row channel 833.28 to 1286.72, 453.44 um wide

3. Rails in the central channels
--------------------------------

The power grid step stopped on the first run::

    [WARNING PDN-0178] Remaining channel (1028.1600, -0.2200) - (1092.0000, 7.7800)
                       on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The bottom row's VSS rail between the two SRAM pairs is reached from
TopMetal1 only through a via stack beside the south test pins on
Metal4, which leave it no room. The rows now start one row (3.78 um)
inside the north and south edges, so the pins stand clear of the
rails. The grid then checks clean on both nets (``check_power_grid``).

4. Keep-out edge
----------------

After global placement, six cells of slice 3 lay across the west and
south edges of the keep-out, up to 3 um deep, although no row enters
it. The placement blockage now reaches 10 um beyond the keep-out; the
rows still end at the keep-out itself. The next run left the keep-out
empty.

========================================  ==========  ==========
Check                                     Before      After
========================================  ==========  ==========
Instances in the keep-out after placement 6           0
Grid check (VDD, VSS)                     PDN-0179    connected
Channel width, south and north rows       453 um      84 um
========================================  ==========  ==========

5. Not checked
--------------

Nothing was routed. Congestion at the SRAM pin edges and in the
channels is judged at the first global route.
