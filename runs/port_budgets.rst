Port budget order in the sign-off configurations
================================================

Sign-off holds the SDC delay of every port to a ``[[timing.port]]`` bound in
the level's configuration. For each key the first entry whose name and modes
match a port binds. In the top's configuration and the ECO's, the default
entry (``*``, 1.0 ns) stood ahead of every other port entry of the file, and
in the lane's the default (5.5 ns in, 6.0 ns out) stood ahead of ``scan_en``
in capture mode. By that rule the default matches every port first, so the
budgets of the plan's tables need not have bound at all.

We moved the default to the end of the port entries in all three
configurations, with its comment, which now also says why it must stay last.
It still carries the driver and the load of every port. The lane's ``rst_n``
and ``lane_id`` entries already stood ahead of it and keep their own driver
and load. The func and bist budgets of the functional and ring ports come
from the top's locked limits file, which was not changed.

Every figure below comes from the layouts of release 1.0 and of the ECO of
release 1.1, as built in this worktree (commit 8522337), with the change
uncommitted. Each run used four threads, with at most two at once.

Results
-------

All eight timing checks passed at every level, before and after the move.
The constraints as read (``timing/MODE/CORNER/effective.sdc`` of each run)
are byte-identical between the two runs of each level, and so are the items
and figures of the reports. Every port delay equals its budget in the plan
at all three corners, so no SDC falls short of the bound that now binds.

.. list-table:: Top ports, ldc_top and ldc_top_eco (ns)
   :header-rows: 1
   :widths: 30 16 10 22 22

   * - ports
     - modes
     - SDC max
     - entries before, in order
     - entries after, in order
   * - ``bist_done``, ``bist_fail`` (out)
     - every mode
     - 4.2
     - ``*`` 1.0, own 4.2
     - own 4.2, ``*`` 1.0
   * - ``scan_in*``, ``scan_out*``
     - shift, capture
     - 8.0
     - ``*`` 1.0, own 8.0
     - own 8.0, ``*`` 1.0
   * - ``scan_in*``, ``scan_out*``
     - func, bist
     - 1.0
     - ``*`` 1.0
     - ``*`` 1.0
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``
     - shift, capture
     - 3.4
     - ``*`` 1.0, own 3.4
     - own 3.4, ``*`` 1.0
   * - ``s_axis_tready`` (out)
     - shift, capture
     - 3.8
     - ``*`` 1.0, own 3.8
     - own 3.8, ``*`` 1.0
   * - ``m_axis_*`` (in and out)
     - shift, capture
     - 4.2
     - ``*`` 1.0, own 4.2
     - own 4.2, ``*`` 1.0
   * - ``ring_in_*``, ``ring_out_*``
     - shift, capture
     - 9.0
     - ``*`` 1.0, own 9.0
     - own 9.0, ``*`` 1.0
   * - ``scan_en``, against each of the five scan clocks
     - capture
     - 8.0
     - ``*`` 1.0, own 8.0
     - own 8.0, ``*`` 1.0
   * - ``core_rst_n``, ``ring_rst_n``
     - capture
     - 6.0
     - ``*`` 1.0, own 6.0
     - own 6.0, ``*`` 1.0
   * - ``s_axis_*``, ``m_axis_*``, ring ports
     - func, bist
     - 3.4, 3.8, 4.2, 18.0
     - limits file
     - limits file

.. list-table:: Lane ports, ldc_lane (ns)
   :header-rows: 1
   :widths: 30 16 10 22 22

   * - ports
     - modes
     - SDC max
     - entries before, in order
     - entries after, in order
   * - ``scan_en``
     - capture
     - 11.0
     - ``*`` 5.5, own 11.0
     - own 11.0, ``*`` 5.5
   * - ``rst_n``
     - every mode
     - 4.0
     - own 4.0, ``*`` 5.5
     - own 4.0, ``*`` 5.5
   * - ``lane_id``
     - every mode
     - 1.0
     - own 1.0, ``*`` 5.5
     - own 1.0, ``*`` 5.5
   * - every other input, ``scan_en`` in func, shift and bist
     - every mode
     - 5.5
     - ``*`` 5.5
     - ``*`` 5.5
   * - every output
     - every mode
     - 6.0
     - ``*`` 6.0
     - ``*`` 6.0

The minimum is 0.0 ns on every port in both orders. The top's resets in func
and bist mode and ``bist_en`` are bounded by ``set_max_delay`` and have no
port delay, and the top holds the resets in shift and ``scan_en`` outside
capture mode by case analysis. The order does not touch them.

The reports do not name the entry that held each port. The sdc items read
``holds at 3 corners`` for every mode, and the help also says that a named
entry after the default can only tighten it, so the named budgets may have
bound before the move as well. The runs cannot tell, because every SDC value
meets both the default and the named budget. After the move the first match
is the named entry in either reading.

::

    pass input_delay/capture: holds at 3 corners
    pass output_delay/capture: holds at 3 corners
    pass unmatched: 0 tighter limits bind nothing (optional = true where only some variants have it)

Runs
----

Each command was run from the worktree's root, before the move on the
committed configurations and after it on the changed ones. The out folders
are under ``build/checks/``, and the ``-v`` output of each run is beside its
folder, in a file of the same name ending in ``.log``.

.. list-table::
   :header-rows: 1
   :widths: 52 30 18

   * - command
     - out folder
     - last group at
   * - ``signoff run -j 4 signoff/ldc_lane.toml --only timing -v``
     - ``ports_before_ldc_lane``, ``ports_after_ldc_lane``
     - 128 s, 123 s
   * - ``signoff run -j 4 signoff/ldc_top.toml --only timing -v``
     - ``ports_before_ldc_top``, ``ports_after_ldc_top``
     - 292 s, 352 s
   * - ``signoff run -j 4 signoff/ldc_top_eco.toml --only timing -v``
     - ``ports_before_ldc_top_eco``, ``ports_after_ldc_top_eco``
     - 358 s, 353 s

Every run ended on the same verdict, with its level's name. The lines below
are those of ``ports_after_ldc_top``::

    PASS  sdc          39 of 39 items passed, 352 s
    SIGNOFF PARTIAL ldc_top (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The lane's sdc group has 38 items. ``signoff validate`` accepted all three
changed configurations.

The first ECO run before the move had its configuration changed about two
minutes after it started. It was repeated on the committed file into the same
folder, and both runs gave the same items.

Not checked
-----------

* Which entry held each port before the move cannot be shown by these runs.
* The help does not say where the entries of an included file fall in the
  order, so the func and bist budgets of the limits file were taken as they
  stand.
* Only the timing group was run. No whole sign-off run was made, since no
  layout or SDC changed.
* ``signoff lock`` compared nothing in this worktree (``LOCK N/A``).
