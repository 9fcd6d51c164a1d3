001 L-shaped die as a polygon
=============================

The outline is an L, and the plan wants the northeast notch free of rows,
shapes and grid. We tried whether OpenROAD 26Q2 can make the die and core
areas rectilinear before falling back on a rectangle with the notch
blocked. ``initialize_floorplan`` takes six-point polygons for both
``-die_area`` and ``-core_area``:

.. code-block:: none

   [INFO IFP-0005] Added 6 die polygon vertices to the list.
   [INFO IFP-0106] Initializing floorplan in polygon mode.
   [INFO IFP-1002] Added 600 polygon-aware rows for site asap7sc7p5t.
   DIEAREA ( 0 0 ) ( 0 166500 ) ( 133200 166500 ) ( 133200 83250 ) ( 222000 83250 ) ( 222000 0 ) ;

Rows stop at the notch's inner edge, and the tool itself covers the notch
with a placement blockage and a routing obstruction on every layer, V0 to
Pad. ``pdngen`` builds its straps inside the core polygon only: a query of
every special wire found 0 of 35,559 shapes in the notch. The global placer
fills the notch with dummy cells (GPL-0009) and places nothing there.

So the flow uses the polygon die, and the rectangular fallback is not
needed. ``place_macro`` puts a macro's y on a 48 nm grid, which left the
level-1 macro 24 nm into the notch when its top was set on the notch's
core edge. The floorplan script now rounds that y down, so the macro sits
24 nm below the edge.

.. list-table::
   :header-rows: 1

   * - item
     - rectangle with blockages (fallback)
     - polygon die (used)
   * - rows in the notch
     - removed by script
     - none made
   * - grid in the notch
     - cut by obstructions
     - none made, 0 shapes
   * - routing obstructions
     - added by script
     - added by OpenROAD, V0 to Pad

Not checked yet: how the GDS writer and the sign-off decks treat a
six-point DIEAREA. That is seen at the first routed run.
