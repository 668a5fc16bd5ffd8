Placement with the aspect-true margins
======================================

After the margin and channel changes, the current netlist (92,009 synthesized
cells, 21,195 registers) was placed again by ``make place``, which now also
reports congestion. The core is 219.7 x 146.3 um at 63.04%, the die
225.9 x 150.7 um.

::

    place: setup worst slack 35.0 ps, WNS 0.0 ps, TNS 0.0 ps at slow; worst hold 10.5 ps at fast
    place: utilization 64.9%, 97489 cells, 5.7% of them SLVT

The congestion estimate found no part of the die that asks for more than 100%
of the routing that detailed routing fills with ease; the tightest 2 um window
asks for 131%.

The registers within 50 ps of missing setup are the RTL's deepest paths: the
dequeue unit's ``fill_1_time`` from ``move_history`` (23 to 28 gates, 690 ps of
logic), the tag unit's ``tag_increment`` from ``event_length`` (the length times
inverse weight product, 19 to 24 gates), the banks' write data from
``tag_increment``, the bitmap's ``cand_distance`` from ``cur_q``, and the tag
unit's age vectors from the bitmap's ``look_set``, which cross 73 um. Wire is
under 130 ps on each, so they are long in logic, not in distance.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - 2_floorplan
     - 4.2 s
     - 0.55 GB
   * - 2_pdn
     - 2.5 s
     - 0.54 GB
   * - 2_scan_swap
     - 2.6 s
     - 0.50 GB
   * - 3_gplace
     - 31.3 s
     - 1.49 GB
   * - 3_scan
     - 3.9 s
     - 0.51 GB
   * - 3_place
     - 32.2 s
     - 1.50 GB

A second ``make place`` with nothing changed ran no stage. The shift mode,
timed on this database at 10 ns, had no setup miss and a worst hold slack of
+10.5 ps at FF. Clocks were still ideal.
