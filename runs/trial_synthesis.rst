Trial synthesis of the slice
============================

The whole slice was synthesized from the RTL at commit 5d1f48e (the fifteen
sources of design.json) at 2, 3 and 4 engines, with ``make synth`` at the slow
corner (SS, LVT and RVT cells, the macros' typical-only views) and the
constraints of function mode. Registers keep their names and polarity, flops
without a scan twin are barred, and the 16 macros and the 1,180 clock gates of
the RTL are kept as instantiated. Each run took under a minute on four threads.

Counts
------

.. list-table::
   :header-rows: 1

   * - Engines
     - Cells
     - Macros
     - Standard cells
     - Registers
     - Area (um2)
     - Estimated setup slack (ps)
   * - 2
     - 45,172
     - 8
     - 45,164
     - 10,753
     - 9,295.8
     - -30.0
   * - 3
     - 69,966
     - 12
     - 69,954
     - 15,974
     - 14,007.7
     - -31.0
   * - 4
     - 92,009
     - 16
     - 91,993
     - 21,195
     - 18,538.4
     - -97.2

Each engine adds 22,000 to 25,000 standard cells. At synthesis, four engines lie 12,000 cells
above the planned 80,000 and three lie 10,000 below. The plan counts instances
after placement and repair, which adds buffers, so that count moves four
engines further from 80,000 and three nearer. The 4-engine netlist is well
inside the specification's ceiling of 160,000 cells. The summary of the
4-engine run (``build/synth/summary.txt``)::

    cells 92009
    macros 16
    standard_cells 91993
    area_um2 18538.4
    estimated_setup_slack_ps -97.2
    worst_setup_slack_ps -369.6
    total_negative_slack_ps -1028545.3

The estimated slack includes wires, a clock tree and port buffers. The worst
slack below it is timed with ideal clocks and wires by fan-out alone, before
any repair, and is much more pessimistic.

Timing
------

The first 4-engine run missed 909 ps by 133 ps, and its worst paths were the
link outputs. Synthesis charged its estimated clock tree (about 190 ps) to every
port, while the port budgets count from the registers' mean clock arrival. With
both clocks given a latency of 0 in synthesis alone, the ports are timed from
the registers, as sign-off times them.

.. list-table::
   :header-rows: 1

   * - Run
     - Estimated slack (ps)
     - Worst path
   * - Tree charged to the ports
     - -133
     - ``u_core_rst_sync.sync_stage2`` to ``crd_ready``
   * - Ports timed from the registers
     - -97
     - ``u_blist.append_valid`` to ``u_tag.age_previous[253]``

The remaining misses at 4 engines lie in the RTL:

* ``g_engine[*].u_engine.u_blist.append_valid`` to the tag unit's epoch vectors
  (``u_tag.age_previous``, ``u_tag.age_older``), -97 ps.
* The bitmap's second search stage, ``u_bitmap.cur_q`` to
  ``u_bitmap.cand_distance``, -95 ps.
* ``u_core_rst_sync.sync_stage2`` to ``enq_ready`` (-82 ps), ``crd_ready`` and
  ``dec_valid`` (-78 ps). The synchronized core reset that gates these outputs
  also reaches all 21,000 core flops, so the outputs sit behind its buffer
  tree. A copy of the synchronizer's output kept for the port gates would take
  them off that tree.

A scratch run with SLVT cells added still missed by 77 ps, so SLVT does not
reach the clock by itself and stays out of synthesis, for timing repair later.
The placement records show the same netlist meeting 909 ps after placement and
repair.

Checks
------

``make equivalence`` proved the 4-engine netlist equal to the RTL (exit 0), with
both clocks listed, ``scan_en`` held at 0 and the 16 macros compared at their
pins, in under a minute. ``make equivalence-fault`` turned one inverter of the same
netlist into a buffer, and the check refused it (exit 1). ``make
check-release`` found no 256x64 view in the kit and no 256x64 instance in the 83
netlists under ``build/synth`` and ``build/pnr``.

The early sign-off run on ``build/synth/sfq_slice.v`` passed ``lock``, ``sdc``,
``constrained`` and ``exceptions`` in both modes once the configuration named
the port driver (``BUFx4_ASAP7_75t_R``), the port load (4 fF) and the port
budgets in shift mode. With the committed configuration, which has neither,
``sdc`` fails on these six items::

    fail driver/func: ... driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail load/func: ... no [[timing.port]] gives load_ff (the SDC has 4)
    fail input_delay/shift: ... no [[timing.port]] gives input_ns
    fail output_delay/shift: ... no [[timing.port]] gives output_ns
    fail driver/shift, fail load/shift: as in func

Not checked: hold, which synthesis does not time; the equivalence of the 2- and
3-engine netlists; clock gating inferred by synthesis, which was left off
because the gates it adds tie their test enable low and would stop the scan
chains in shift mode.
