R23 Idle power of release 1.1.1 at ss and tt, with live samples
===============================================================

Release 1.1.1 judged its idle power at tt only, with the sample inputs held at zero. The statement of work places its
targets at ss 1.60 V 100 C, and the front end delivers a sample every ``clk_core`` cycle whether a shot comes or not.
``make idle-power`` now takes the corners as a setting (``POWER_CORNERS``, ss with the maximum extraction rules and tt
with the nominal ones by default), drives random valid samples into the idle bench every cycle (``IDLE_INPUT=live``,
the default), judges the 15% limit at both corners and splits both scenarios by clock class.

Run R23 rebuilt the released ECO'd layout from commit 3669b29 in a clean checkout (``make eco-layout THREADS=8``) and
measured it with the check of commit 8bc6c7f, once with live samples and once with zero samples::

    figure ss_100C_1v60 idle_power_pct 18.28 (limit 15, design target 13.5 missed)
    figure tt_025C_1v80 idle_power_pct 16.04 (limit 15, design target 13.5 missed)

.. list-table::
   :header-rows: 1

   * - Corner
     - Idle samples
     - Workload (mW)
     - Idle (mW)
     - Idle / workload
   * - ss 1.60 V 100 C
     - live
     - 8.050
     - 1.472
     - 18.28%
   * - ss 1.60 V 100 C
     - zero
     - 8.050
     - 1.339
     - 16.63%
   * - tt 1.80 V 25 C
     - live
     - 9.760
     - 1.566
     - 16.04%
   * - tt 1.80 V 25 C
     - zero
     - 9.760
     - 1.402
     - 14.37%

The zero-input figure at tt equals release 1.1.1's own (14.37% in R21 and R22), so the new check reproduces the old
one. Release 1.1.1 misses the statement of work's 15% at its corner, with or without live samples. Release 2.0 is the
fix.

Breakdown
---------

Dynamic power by class, in mW, from the live-sample run. The classes are found by tracing each clock from its port
through buffers, inverters and gates, and they add up to the standard-cell total within 0.01%.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Registers
     - ss idle
     - ss workload
     - tt idle
     - tt workload
   * - ``clk_core`` trunk and branches
     - 511
     - 0
     - 0.000
     - 0.553
     - 0.000
     - 0.678
   * - ``clk_core`` trunk and regional gates and clones
     - 933
     - 0
     - 0.002
     - 0.446
     - 0.002
     - 0.556
   * - ``clk_core`` presum gate clones
     - 46
     - 0
     - 0.074
     - 0.376
     - 0.094
     - 0.464
   * - ``clk_core`` gated leaves
     - 5,525
     - 5,423
     - 0.004
     - 1.766
     - 0.006
     - 2.261
   * - ``clk_core`` ungated registers and their clock
     - 110
     - 68
     - 0.569
     - 0.569
     - 0.709
     - 0.709
   * - ``clk_fab`` tree and registers
     - 119
     - 104
     - 0.134
     - 0.139
     - 0.167
     - 0.173
   * - ``pclk`` tree and registers
     - 628
     - 495
     - 0.398
     - 0.398
     - 0.500
     - 0.500
   * - other logic
     - 20,451
     - 0
     - 0.072
     - 3.584
     - 0.088
     - 4.419
   * - leakage, every class
     - 28,323
     -
     - 0.219
     - 0.220
     - 0.000
     - 0.000

A per-instance report of the idle run at tt (the same layout, activity and parasitics) put the largest idle
consumers at:

.. list-table::
   :header-rows: 1

   * - Cells
     - tt idle (mW)
   * - presum root buffer, 15 presum leaves, padding and 46 presum clone clock pins
     - 0.378
   * - input and delay registers with live samples (48)
     - 0.213
   * - ``pclk`` counters and flags (102 registers)
     - 0.120
   * - 20 free-running feeds
     - 0.122
   * - ``pclk`` tree cells (root, feed, 12 ``clkbuf_16`` leaves)
     - about 0.2
   * - ``clk_fab`` root, pad, feed and three ``clkbuf_16`` leaves for 26 ungated registers
     - 0.109
   * - ``pclk`` event counts and read data (82 registers)
     - 0.097

Leakage at ss 100 C is 0.22 mW, 15% of the idle figure there, and no gate reduces it. The live samples add about
0.16 mW at tt, mostly in the input registers and the logic they feed.

Not checked
-----------

The SRAM views are typical only, so the macro-pin loads in these figures are estimates. The breakdown by instance was
read from the timer's per-instance power and is not a figure of the check itself.
