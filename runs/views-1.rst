Hand-off views of route-5 (views-1)
===================================

``flow/views.tcl`` wrote the abstract and the Liberty models of SS and FF from
route-5's final database (``build/flow/final/nlm.odb`` with
``nlm_slow.spef`` and ``nlm_fast.spef``), one corner a session on one thread,
into ``build/dev-views/handoff``. ``make check-views`` then compared them with
the block. ``make handoff`` was not run, because it depends on the flow
chain.

Port drivers in the model
-------------------------

The earlier script read ``func.sdc`` and then set ``set_drive 0`` on every
input. In OpenSTA a driving cell takes precedence over a drive resistance, so
the ``BUFx2_ASAP7_75t_R`` driver of ``common.sdc`` stayed on every input,
``clk`` included. Its delay on ``clk`` went into every clock-to-output arc
(about 34 ps at SS), and the drivers of the data pins into setup and hold.
OpenSTA has no command that removes a driving cell, so the new
``constraints/views.sdc`` reads the mission constraints with
``set_driving_cell`` ignored.

Port loads in the model
-----------------------

With the drivers gone, every clock-to-output arc still read 12 to 14 ps high
at SS and about 6 ps high at FF, and every input pin capacitance 4 fF high.
``func.sdc`` calls ``at_mean_arrival``, which times the block after
``common.sdc`` has put 4 fF on every port, and that load is then reduced into
the parasitics of the port nets. ``write_timing_model`` takes the arrival at
the output with that load but removes the output driver's delay at the pin's
own load, so the load was counted twice. A ``set_load 0`` after reading the
constraints left the model byte for byte the same. A model written in a
session whose first timing update had no port load matched the block, so
``views.sdc`` now ignores ``set_load`` as well while it reads the
constraints. A model written in one session with the derates, without them,
and without the clock uncertainty was the same each time, so the model holds
neither.

The script also reads the SLVT Liberty (``CLOCK_VT``) that the next layout's
clock tree needs, and writes into ``VIEWS_DIR`` (by default
``$BUILD/handoff``).

Results
-------

.. code-block:: text

   PASS lef_size: abstract 260.82 200.64 um, die 260.820 by 200.640 um
   PASS lef_supply_VDD: USE POWER, 118 shapes on M8 M9
   PASS lef_supply_VSS: USE GROUND, 113 shapes on M8 M9
   PASS lef_pins: 311 signal pins, 0 differ from the block's pins
   PASS lef_sides: 7 corner, 132 east, 133 west, 39 south pins on their edge and layer, 0 off

     check            port             edge      block      view     diff
     setup            s_axis_tdata[0]  rise     -78.51    -78.51    -0.00
     hold             m_axis_tready    fall     100.12    100.13    +0.00
     clock_to_output  s_axis_tready    rise     672.35    671.91    -0.44
     clock_to_output  m_axis_tdata[0]  rise     544.81    544.43    -0.38
   PASS timing_SS: 18 of 18 figures compared, largest difference 0.44 ps (at most 3)
     clock_to_output  s_axis_tready    rise     379.85    379.39    -0.46
   PASS timing_FF: 18 of 18 figures compared, largest difference 0.46 ps (at most 3)

Each corner compares setup and hold (rise and fall) on ``s_axis_tvalid``,
``s_axis_tdata[0]`` and ``m_axis_tready``, and clock-to-output on
``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tdata[0]``, with 4 fF on
the outputs. The differences below are the model's figure less the block's,
at SS unless the row says FF.

.. list-table::
   :header-rows: 1

   * - Figures
     - Earlier script
     - Drivers ignored, loads kept
     - views-1
   * - setup, 6 figures
     - -6.0 to +8.7 ps
     - 0.00 ps
     - 0.00 ps
   * - hold, 6 figures
     - -5.8 to +8.9 ps
     - 0.00 ps
     - 0.00 ps
   * - clock-to-output, 6 figures
     - +46.2 to +48.4 ps
     - +12.1 to +14.3 ps
     - -0.44 to -0.20 ps
   * - clock-to-output at FF, 6 figures
     - not written
     - +5.8 to +6.2 ps
     - -0.46 to -0.20 ps
   * - capacitance of ``s_axis_tdata[0]``, ``clk``
     - 5.99 fF, 6.44 fF
     - 5.99 fF, 6.44 fF
     - 1.99 fF, 2.44 fF

``make check-views-bad`` moves ``s_axis_tvalid`` to the south edge on M5 and
puts the FF model in place of the SS one. The check fails on both, as it
must:

.. code-block:: text

   FAIL lef_pins: 311 signal pins, 1 differ from the block's pins {s_axis_tvalid (block
        {M4 0.000 110.352 0.084 110.376}, abstract {M5 100.008 0.000 100.032 0.084})}
   FAIL lef_sides: 7 corner, 132 east, 132 west, 39 south pins on their edge and layer,
        1 off {s_axis_tvalid at (100.020, 0.042) on M5, want west on M4}
   FAIL timing_SS: 18 of 18 figures compared, largest difference 302.87 ps (at most 3)

A view session took about 2.5 minutes and 2.6 GB, ``make check-views`` about
3 minutes for both corners, and ``make check-views-bad`` about 1 minute.

Not checked
-----------

- ``make handoff`` was not run, so the views in ``build/flow/handoff`` are
  older and must be written again.
- Only the six ports above are compared. The TAP ports, the other stream
  bits and the model's clock tree latency arcs are not.
- Setup and hold agree exactly because the same timer writes and reads the
  model. The comparison guards against wrong constraints, corners and
  parasitics in the views, as the earlier script's figures show.
- The model's setup and hold are single values at an ideal input
  transition, so the SoC driver's slew at the pin is not in them.
- Route-5 has no SLVT cells, so reading the SLVT Liberty was seen only to
  load. Its 202 cells have no LEF master in route-5's database and are
  marked as not to be used in the session, which does not change the timing.
- Changing a port load after the first timing update is a hazard in
  OpenSTA: ``m_axis_tdata[0]`` read 542.78 ps when its 4 fF was set after a
  first update at 0 fF, and 544.81 ps when it was set before. The check sets
  every load before its first update.
