==========================================
r08: the top's clock gates, congestion and first routed sign-off
==========================================

This run took ``donghae_seq`` through the clock tree and global routing several times, first on the r05 site views
while the site was rebuilt (r07), then on the r07 views from synthesis. It decided the clock-gate split, the macro
columns' spacing and the channel buffers for nets across the sites, and it ended with a first whole sign-off run of
the top on a layout whose detailed route was stopped early.

Clock gates along the spine
===========================

In r06 one gate clocked 266 request-pipeline registers along the 3.5 mm spine, and hold repair could not close
-0.85 ns. Global placement now splits each gate whose registers span more than 600 um into copies placed at the
middle of their registers (30 copies on the r05 views, 33 on the r07 views).

.. code-block:: text

   r05 site views            7_cts   wns -0.48  worst hold -0.85   (r06)
                             7_cts   wns  0.00  worst hold +0.09   1,017 hold buffers
                             8_groute wns -0.03 worst hold -0.05   overflow 3,744

On the same views, the standby simulation of this global-route netlist with the r05 site netlist passed
(``STANDBY SIM PASS``): each top chain now ends on a register with a reset, so ``scan_out[7:0]`` are known from
reset.

Congestion
==========

The detailed route of that global route took 13 minutes for its first iteration on six threads and stood at 2,634
violations after eight, mostly shorts on Metal4 and Metal5 (808 and 910); it was stopped. The global router's
congestion report puts the overflow in two groups:

- 1,859 tracks over capacity on tiles that have some, all at y 1,800 to 2,200 um and most at x 1,250 to 2,000 um:
  the bus channel and the middle columns of the lower pattern memory strip, where the wires between the spine and the sites' north pins must pass
  between the macros or over them on TopMetal1.
- 1,698 tracks on tiles of no capacity, most of them on nets that cross a site from end to end (252 tiles each).

Trials from the same netlist:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow, tiles with capacity
     - Global-route WNS
     - Kept
   * - none
     - 1,859
     - -0.03 ns
     -
   * - placement density 0.45 for 0.60
     - 1,312
     - -0.76 ns (tns -91)
     - no
   * - macro columns 200 um apart for 130
     - 707
     - -0.84 ns (tns -2.4), from a request queue register to a pattern memory macro
     - yes
   * - 30 router iterations for 3
     - not cleared after 30, and the router began another 30; stopped
     -
     - no

In the run on the r07 views below, seven nets cross a site (four scan links to the south strip's registers, a scan enable, a clock and one logic net)
have pins both in the bus channel and in the south strip. The router does not take them round a site, whatever the
iterations. The flow now buffers each such net at both ends of the nearest channel between sites; on this run's
clock-tree database that buffered 21 nets and took the overflow from 2,947 to 1,115, with no tile of a site left in
use. That change came after this run's global route, so the database below does not have it.

On the r07 site views
=====================

.. code-block:: text

   6_dplace  wns +0.23  worst hold -0.52 (ideal clocks)
   7_cts     wns -0.12  tns -0.67  worst hold +0.10   33 gate copies, 74 leaf buffers moved, 1,205 hold buffers
   8_groute  wns -0.10  tns -0.72  worst hold -0.14   overflow 2,947; 408 edge diodes, 170 antenna diodes

Detailed route, on ten threads:

.. code-block:: text

   iteration   0      1     2     3     4     5     6    7    8
   violations  25257  6157  5335  1638  1321  1165  988  891  824

It was falling by about 10% an iteration at four minutes each, so the 64 iterations allowed would not have ended
within the pass, and it was stopped. To reach a whole sign-off run, the same global route was routed again with the
iterations limited to five, outside the flow (``detailed_route -droute_end_iter 5`` on twelve threads, without the
antenna rounds), and the flow's final stage and GDS merge were run on it. The residual violations are listed in
``signoff/pending`` under routing, DRC and LVS.

Final areas and outline
=======================

``scripts/utilisation.tcl`` on both final databases, and ``scripts/outline.py`` on its results (``make outline``):

.. code-block:: text

   view                 logic_um2 buffers_um2 diodes_um2  cells_um2 macros_um2    core_um2 util_pct
   seq_site (r07)          454583      129448       2732     586764     301300     1691899    52.49
   donghae_seq (r08)       181380      104065       3146     288591    1200819     3224622    46.19
   donghae_seq buffers by name: clock tree 37930, hold 23313, other repair 42822 um2

   site area at 52%: 888064 / 0.52 = 1707815 um2 of core
   site on the placement grid: w = 954.24 um, h = 1823.64 um, core 1710384 um2, utilisation 51.92%
   die by the rule (4w + 240 wide, 1.6:1): 4056.96 x 2535.60 um
   the top's own core at that outline: 3242476 um2, of which its cells and macros use 45.93%

The top's macro area counts the eight pattern memory macros; its own core is the core outside the four sites.

Sign-off run of the top
=======================

``signoff run signoff/donghae_seq.toml -j 10 --record`` on that layout, with the r07 site's views and GDS:

.. code-block:: text

   SIGNOFF FAIL donghae_seq (not signed off): 21 passed; failed: crossings, antenna;
   open: routing, drc, lvs, slack, clocks, electrical, levels
   figures: cell_area_um2=2.8859e+05 wire_length_um=3.2714e+06 power_mw=52.51
            setup_slack_ns=-1.9731 hold_slack_ns=-3.6717 (shift mode)

DRC, run in 63 minutes, marks 163 places over seven spacing rules (M2.b 16, M4.b 36, M4.e 10, M5.b 31, TM1.b 50,
TM2.b 10, V4.b 10); the first three of each rule lie at y 1,867 to 2,168 um, in the bus channel and the lower memory
strip. Equivalence, the gate-level bench, mutants (26 of
30, control 18 of 20), IR, power, the grid, placement, the macros, the constraints and coverage pass. The functional
hold is +0.031 ns at the fast corner.

- Routing and LVS: the router's checker lists shorts and spacing faults at y 1,870 to 2,200 um, most of them
  against VDD on Metal4 and Metal5 over the lower pattern memory strip, and TopMetal1 shorts to ``VDD_SITE`` where
  the crossing nets run over the sites; LVS finds 17 shorts, one of them between VDD and VSS.
- Antenna: 81 nets over the ratio, worst 466.6 on Metal3; this route had no antenna rounds.
- Setup: -1.97 ns at the slow corner, ``_10182_`` of a request queue to ``u_patmem/u_bank0_col3`` ``A_ADDR[3]``
  (235 endpoints, -115.9 ns in all). The register's clock arrives at 5.41 ns, after 30 of the tree's delay buffers
  (the tree balances the top's registers to the sites' leaves), the macro's at 4.63 ns, and the data path itself
  takes 9.71 ns to the address pin.
- Hold in shift mode: -3.67 ns at the slow corner on scan links (109 endpoints). The flow repairs hold in the
  functional mode only, where ``scan_en`` is held low. In test mode the register-port flops take ``clk_vec``
  through the test clock mux ``u_clk_reg_mux``, whose input the tree reaches at 7.8 ns: the worst link launches
  from ``_09331_`` at 4.22 ns and captures at ``_09894_`` at 8.96 ns.
- Clocks: port registers up to 0.617 ns from the mean arrival (16 of 410; 3.42 ns in shift mode against 1.2),
  clock-pin slew 425 ps at the typical corner (21 of 1,898 pins).
- Slew and capacitance: 19 slew pins (2.87 ns against 2.507) and 48 capacitance pins (866 fF against 600).
- Crossings: chain 3 now ends on ``_09922_``, a register-port flop on ``clk_reg`` that drives ``reg_rdata[27]``,
  so ``scan_out[3]`` crosses from ``clk_reg``; and ``vdd_site_good`` reaches ``_08848_`` and ``_09771_``, the
  power-loss flops of two clamp-enable copies (reset by ``loss_set_n``), which the crossing list does not name.
  The chain rule takes the last flop with a reset; it has to exclude other clocks and asynchronous resets too.

Own checks on the final netlists
================================

With the r07 site and this top, and sign-off's parasitics (``make scan-sim standby-sim flat-timing clock-report
idle-ratio utilisation``):

.. code-block:: text

   scan shift     chains: 40 passed, 0 failed (713 cycles, 209 s)             SCAN SHIFT PASS
   standby        1,958 registers watched, 100% vector rate after power-up     STANDBY SIM PASS
   idle ratio     idle 11.35 mW, full load 115.97 mW of standard cells: 9.78%   IDLE_RATIO PASS
   flat timing    FLAT TIMING FAIL: negative slack

   mode     corner     setup      hold port_setup port_hold  setup_tns   hold_tns
   func     slow     -2.172    -0.062    -1.222     0.251  -1177.351     -0.283
   standby  slow     -2.172     0.126      none      none   -163.655      0.000
   shift    slow     18.920    -3.787    26.078     0.256      0.000   -303.767
   func     fast      2.762    -0.037     3.125     0.111      0.000     -0.519
   standby  fast      2.783    -0.030      none      none      0.000     -0.053
   shift    fast     21.615    -1.849    28.096     0.116      0.000   -149.659

   clock report   level        corner clock   registers earliest latest  skew  off_mean  slew
                  seq_site     slow   clk_vec      1425    2.212  2.670  0.458  0.304   0.349
                  donghae_seq  slow   clk_vec       408    4.431  5.532  1.101  0.692   1.645
                  donghae_seq  slow   clk_reg        79    0.996  1.671  0.675  0.590   0.155

The worst port path in flat timing is a recovery check from the top's ``_09684_`` to a reset pin inside site 3
(-1.22 ns). IR drop at the top, from the sign-off run: VDD 0.335% and VSS 0.239%, drawn in
``doc/images/ir_donghae_seq_VDD.png`` and ``doc/images/ir_donghae_seq_VSS.png``. The run gives ``VDD_SITE`` only at
the four sites' supply pins (1.19744 V at worst, 2.56 mV of drop), so ``scripts/ir_map.py`` has no area to draw and
fails on it; that map is missing.
