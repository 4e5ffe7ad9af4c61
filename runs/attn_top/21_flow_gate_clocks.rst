Routed-flow gate on every clock of the top
==========================================

Continuous integration judges each routed level against the open items with
``scripts/check_flow.py``. At the tile it reads the worst slack over every
clock from the views' reports. At the top it read only the ``clk`` figures of
``6_final_figures.rpt`` (``setup_wns_clk_ps`` and ``hold_wns_clk_ps``), while
the same report gives ``hclk`` apart, and nothing read those. Every endpoint
that ``hclk`` captures was outside the gate: the AHB inputs and outputs with
their 1.2 ns budgets, the AHB slave, and the crossings into ``hclk`` bounded
to one core period. After the top's first clock tree
(``04_clock_tree.rst``) ``clk`` had +13.6 ps and ``hclk`` -179.1 ps, and a
routed top like that would have passed.

The gate now takes one ``--setup`` and one ``--hold`` key for each clock
(``TOP_FLOW_CLOCKS`` in ``checks.mk``), prints each clock's figure, judges
the worst of each side, and names the clock key that failed. The own checks
run it on three sets of top figures with a clean router report:
``flow_clocks_good.rpt`` passes, ``flow_hclk_setup.rpt`` (``hclk`` setup
-179.1 ps, ``clk`` +13.6 ps) must fail at ``setup_wns_hclk_ps``, and
``flow_hclk_hold.rpt`` (``hclk`` hold -4.0 ps) at ``hold_wns_hclk_ps``.

.. code-block:: text

   check_flow: setup_wns_clk_ps 13.6 from tests/cases/checks/flow_hclk_setup.rpt
   check_flow: setup_wns_hclk_ps -179.1 from tests/cases/checks/flow_hclk_setup.rpt
   FIGURE flow_attn_top_setup_wns_ps -179.1
   check_flow: FAIL setup_wns_ps -179.1 at setup_wns_hclk_ps on attn_top, not listed as flow_attn_top_setup_wns_ps

The top was rebuilt from the released sources on a new build machine. Its GDS
equals the released one (``8d86621c...`` in the release notes), and the
corrected gate passes on it, so no open item is added:

==================================  ===================  ===================
Input                               Gate on ``clk``      Gate on every clock
==================================  ===================  ===================
``flow_hclk_setup.rpt``             PASS                 FAIL at ``hclk``
``flow_hclk_hold.rpt``              PASS                 FAIL at ``hclk``
released top, setup (``clk``)       +8.3 ps              +8.3 ps
released top, setup (``hclk``)      not read             +540.9 ps
released top, hold (``clk``)        +8.5 ps              +8.5 ps
released top, hold (``hclk``)       not read             +17.3 ps
released top, verdict               PASS                 PASS
==================================  ===================  ===================

``.ci/run`` from a clean checkout of b783b15, with an empty home folder,
passed in 712 s, and its gate printed the same four figures of the top. The
gate on ``clk`` alone was run on the two bad inputs with the script of the
previous commit. Sign-off itself judges every clock in its full run, so
releases 1.0 to 1.4 were never signed off on ``clk`` alone. ``signoff run
--early`` judges no slack, so continuous integration sees the top's ``hclk``
slack only at this routed gate.
