r10: whole sign-off of the 1.2 GHz revision
==========================================

Commit d042f8e. ``make eco1 equivalence-eco1 views`` on the routed base of
r09 (the flow did not change between 2455283 and d042f8e, so the base was
not rebuilt), then ``signoff run signoff/belperite_tlb_1200.toml --record -j
5`` (69 minutes). The configuration includes the locked limits unchanged,
tightens ``clk`` in mode ``func`` to 0.8333 ns, reads the bench and workload
at 833.3 ps (``design_1200.json``) and holds the round to the base with
``[frozen]``.

::

   PASS  frozen       10 of 10 items passed
   PASS  slack        39 of 39 items passed
         setup/func/SS: 0.023572 ns, u_queue.leader[30]$_DFFE_PP_/QN to u_queue.offer_asi[3]$_DFF_P_/D
         hold/func/FF:  0.007625 ns, u_fill_entry0.stage[0][23]$_DFF_P_/QN to ...u_upper_sram.u_macro/wd_in[24]
   PASS  power        3 of 3 items passed   (127.0 mW)
   PASS  ir           2 of 2 items passed   (1.99%, 13.9 mV)
   PASS  drc          3 of 3 items passed   (0 judged markers, 123 of 612 windows)
   PASS  goals        5 of 5 items passed   (eco_cells_changed 2, at most 3184)
   SIGNOFF PASS belperite_tlb_1200: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base, r09 at 869.5 ps
     - round 1, r10 at 833.3 ps
   * - setup slack, func SS / TT / FF (ps)
     - +51.5 / +167.5 / +206.4
     - +23.6 / +131.3 / +170.2
   * - hold slack, FF (ps)
     - +7.6
     - +7.6
   * - clock latency / skew / port skew (ps)
     - 341.9 / 41.9 / 23.5
     - 341.9 / 41.9 / 23.5
   * - workload power, of it macros (mW)
     - 122.4, 102.2
     - 127.0, 105.9
   * - IR drop (%)
     - 1.91
     - 1.99
   * - cells changed against the base
     - 0
     - 2 resized
   * - SLVT share
     - 5.3%
     - 5.4%

The round itself is described in ``runs/eco.rst``. Not run in r10: ``--release``; r12 ran it on the same layout (``r11_release.rst``).
