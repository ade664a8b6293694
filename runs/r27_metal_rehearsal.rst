R27: a metal-only change rehearsed on the spares
================================================

``make spares-rehearsal`` on the 1.4 layout as built at commit ``a94e1eb``.
The change list (``tests/cases/metal_eco_rehearsal.tcl``) finds its objects
by query and keeps the function: the spare NAND2 nearest
``u_seq.status_solve_time[8]`` takes the outputs of the two nearest 1.3
gates as inputs with its own output open, and the spare scan flop nearest
the same register joins that register's clock leaf.

.. code-block:: text

   rehearsal: {spare_g04_nand20 A _071750_} {spare_g04_nand20 B _071749_} {spare_f01_sdfh1 CLK clknet_clone_2_clock_tap_channel0_north}
   metal eco: 3 pins changed on 2 cells, 5 nets touched (0 new)
   metal eco: 443654 cells of the base unchanged after routing
   metal eco: 0 routing violations, 0 antenna violations
   metal eco: run time 21 s

The frozen check alone (``signoff run tests/cases/metal_eco_rehearsal.toml
--only frozen``), from 1.4's final DEF, keeping ports, pins, pin order,
outline, placement and ``base_layers``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 254 s

Every item read 0 changes, with cells added, removed, resized and moved at
0 and 5 nets rerouted, the five that the change touched. The bad input
(``tests/cases/metal_eco_moved_cell.tcl``) also moves a 1.3 inverter by four
sites, and the stage stopped before saving:

.. code-block:: text

   metal eco: 1 cells added or changed and 0 removed after the changes (_147325_ from INVx1_ASAP7_75t_R {32724 139590} MX to INVx1_ASAP7_75t_R {32940 139590} MX); only wires and vias may change

Not run: the other sign-off checks on the changed layout, and the stage's
retry on a pin without access (DRT-1231), which no route needed.
