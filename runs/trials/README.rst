Area trials
===========

Each patch holds one trial of ``runs/closure-4.rst`` as a change to the flow of the commit named
below. To run one again, check that commit out into a worktree with a build folder of its own,
apply the patch, build to the stage where the trial was judged, and split the stage's DEF with
``scripts/area_split.py`` under the trial's label, as ``runs/area.csv`` records.

.. list-table::
   :header-rows: 1

   * - Patch
     - Commit
     - Judged at
   * - ``trial-notd.patch``
     - 143c47d
     - ``make place``
   * - ``trial-leaf-buf2.patch``, ``trial-leaf-buf2-noinv.patch``, ``trial-hold-delay.patch``,
       ``trial-leaf-buf2-hold-delay.patch``, ``trial-leaf-diameter.patch``
     - 143c47d
     - ``make cts``
   * - ``trial-hold-margin.patch``
     - 9cde36c
     - ``make cts``
   * - ``trial-fence.patch``
     - 9cde36c
     - ``make place``, with ``ARRAY_CENTRE`` and ``ARRAY_DENSITY`` set: ``1377 360`` and 0.6
       (``trial-fence-south``), ``760 1066`` and 0.6 (``trial-fence-maps``), ``900 1066`` and
       0.5 (``trial-fence-maps-50``)
   * - ``trial-spend-slack.patch``, ``trial-recover-power.patch``
     - 9cde36c
     - ``make place``

The power recovery prefixes its cells ``power_``, for which the area script has no rule; its
placed DEF was split with that prefix read as ``setup_``.
