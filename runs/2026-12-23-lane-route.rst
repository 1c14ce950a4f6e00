Lane detailed route
===================

The first detailed route of the lane ended with 10 markers, all at pins of the
two counter banks on the east edge, and extraction then stopped on the short::

  violation type: Short
        srcs: net:VDD net:net3570
        bbox = (65.2800, 47.3280) - (65.3050, 47.3290) on Layer M4
  [WARNING DRT-9910] 10 violations are left after 6 rounds; this layout does not close.
  [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

Diagnosis
---------

The register file's M4 signal pins are 24 x 24 nm at its edge, and its own
supply rails start 24 nm inside. ``raddr_in[6]`` lies exactly beside a VSS
rail. The router reached the pins of both counter banks from one M5 wire
above the macro edge, and the M4 patch under each via reached the rail. The
same pin on the staging buffer and on the set banks was entered from the side
on M4 and was clean. A strap pair 0.7 um from the pin edge, with its
followpin vias, also crowded the M4 tracks there.

Fix
---

- The floorplan puts an M5 routing blockage, 0.2 um wide, over the pin edge
  of each macro, so that pins are entered from the side.
- The strap pairs go on the track farthest from the pin edges.
- The straps ended 9 nm below the die (half an M2 followpin), which the
  router marked as 12 ``Outside Die`` markers once the supply pins were
  clipped to the die. The floorplan clips the straps too.
- Markers that are left after the route send their signal nets through the
  router again, twice at most.

.. list-table::
   :header-rows: 1

   * - Run
     - Markers after the route
     - Extraction
   * - first route
     - 10 (shorts and spacing at ``raddr_in[6]``)
     - stopped
   * - nets of the markers routed again
     - 4
     - stopped
   * - pin edge blockage, straps moved
     - 0 (12 ``Outside Die`` once the pins were clipped)
     - done
   * - straps clipped to the die
     - 0
     - done

Global route ends with no overflow (24% of the M2 to M5 capacity used), and
the routed lane has 181,000 um of signal wire and 275,000 vias.
