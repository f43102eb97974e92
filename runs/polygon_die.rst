Polygon die
===========

The L could be drawn either as a polygon die or as a rectangle with placement
and routing blockages over the notch. The polygon was tried first, on a
scratch netlist with the block's real ports and 16 macros and about 54,000
cells, because it leaves no shape of the block in the notch and needs no
blockage on any layer.

What was run
------------

Synthesis, then ``make floorplan`` and ``make place`` on the scratch netlist,
then ``signoff run signoff/peafowl_smbd.toml --early`` on the placed DEF.

* ``initialize_floorplan`` took the six-vertex die and core and made rows
  only inside the L, 824 of them (the log lines are in
  ``tools/logs/polygon_die.txt``).
* Taps, the power grid and pins followed the polygon. OpenROAD read the DEF
  and drew it.
* Placement, timing repair and detailed placement ran without a message about
  the outline.
* The floorplan check found no instance, row, supply shape, pin or wire in the
  notch.
* The early sign-off passed lock, placement (taps), exceptions, constrained and
  sdc in both modes. Its one note: ``timed by set_max_delay alone, with no
  port budget: core_rst_n``, as intended.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 239 s
   PASS  constrained  19 of 19 items passed, 240 s
   PASS  sdc          23 of 23 items passed, 241 s
   figures: timed_endpoints=52662 exceptions=10 excepted_endpoints=14 max_delays_ns=1

Decision
--------

The die is a polygon, and the notch carries no blockage.

The power grid first warned that the rails just below the lowest staging banks
and credit banks had no via up to an M5 strap. The warnings went away when the
SRAM grid's keep-out was cut from 2.16 to 1.08 um, while rows still stop
2.16 um from the macros.

Not checked
-----------

Global and detailed routing on the polygon, GDS streaming, DRC and LVS have
not been run. Whether sign-off's routing and IR-drop checks accept the polygon
is therefore not known yet.
