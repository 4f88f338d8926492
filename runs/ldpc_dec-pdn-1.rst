ldpc_dec-pdn-1: Metal5 straps beside the rails
==============================================

The grid stage stopped in pdngen. The settings gave each strap's centre,
and ``flow/pdn.tcl`` turned it into an offset by subtracting half the
width, taking the offset for the strap's lower edge. pdngen places the
strap's centre at the offset, and it starts with VSS unless told otherwise,
so every Metal5 strap sat 0.8 um below the intended midpoint between two
rails, close to a rail.

::

   [WARNING PDN-0178] Remaining channel (0.0000, 7.3400) - (1386.7200, 22.9000) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (0.0000, 41.3600) - (1386.7200, 56.9200) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Each of the 47 channels is a band of rails around one Metal5 strap: the via
stacks that join those rails to the TopMetal1 straps could not be placed
beside the strap. The same failure first showed on a development netlist
with 1.6 um straps at an arbitrary offset, and narrowing the straps to 1 um
only hid it.

The fix passes the centre straight to ``-offset`` and sets ``-starts_with
POWER``, so that a strap lies midway between a VSS and a VDD rail. The
database then shows the first TopMetal1 VDD strap centred at 7.56 um and
the first Metal5 VDD strap at 17.01 um, as set.

.. table:: Metal5 strap width against pdngen's result, on the same floorplan

   ========================== ======== ================ ============
   Strap position             Width    Channels left    Stage
   ========================== ======== ================ ============
   0.8 um below the midpoint  1.6 um   47               fails
   midway                     1.0 um   0                passes
   midway                     1.6 um   0                passes
   midway                     2.0 um   0                passes
   ========================== ======== ================ ============

We kept 1.6 um. With the SRAM macro grid left out on purpose, the same stage
stops in ``check_power_grid`` (PSM-0039 on every SRAM's VDD!, VDDARRAY! and
VSS!, then PSM-0069), which is how it fails on an unconnected supply. Not
checked here: static IR drop, which sign-off measures on the routed design.
