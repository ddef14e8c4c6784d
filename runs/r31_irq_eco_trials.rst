R31 Registered interrupt as a metal-only ECO: first trials (release 2.1)
========================================================================

Release 2.1 registers ``irq`` in a spare register of release 2.0's routed layout and changes only wires and vias.
``flow/irq_eco.tcl`` works on release 2.0's routed database (``build/flow/7_eco.odb``, rebuilt by ``make`` from
commit 5ac33a3) and writes ``build/eco/flow/8_irq_eco.def``. This record covers the first runs of the stage and two
trials of the frozen check, made with ``make eco-layout THREADS=8`` and ``signoff run signoff/dph_irq_eco.toml --only
frozen`` on the work tree of commit df5b7a6.

What the stage found and did
----------------------------

The stage walks back from the ``irq`` port to the OR of ``FLAGS & IRQ_MASK``. The flow had put a chain of repair
cells between that OR and the port buffer, so the OR net is not the port buffer's input::

    eco: OR net net2059 from _14879_ (nand3_1), chain from load_slew11753 with 2 inverters to the port
    eco: cluster spare_east_end_1, 148.47 um from the OR
    eco: clock from clock_pclk_feed_12, 21.35 um away, with 2 registers on it
    eco: reset from net7545, one of 29 nets after _01121_, 14.52 um from the AND
    eco: rebuffer4696/A joins u_gate_fab.enable_q
    eco: ANTENNA_208/DIODE joins u_gate_fab.enable_q
    eco: spare_east_end_1 register in the pclk chain after u_regs.gen_counter\[0\].u_gate_counter.enable_q$_DFF_PP0_,
      before u_regs.counter_q\[3\]\[8\]$_DFF_PP0_
    scan: chain pclk from scan_pclk_in to scan_pclk_out, 503 flops, 0 spare
    scan: chain fab from scan_fab_in to scan_fab_out, 105 flops, 1 spare
    eco: 9 nets to route
    eco: every cell as released
    eco: 0 antenna violations

The chain is ``load_slew11753`` (``buf_1``), ``rebuffer6019`` and ``rebuffer6020`` (``inv_1``), ``load_slew2059``
(``clkbuf_1``) and the port buffer ``output10400`` (``buf_1``), about 330 um in all. The AND's output takes the
chain's input, so that the chain and the port buffer carry the registered ``irq`` and no cell is left without a
load. Moving the port buffer's input alone, as the plan had it for a port buffer fed straight from the OR, would have
left the three cells of the chain driving nothing and put about 330 um of wire on the ``mux2_2``. The structural
check (``make irq-check``) passes through buffers and inverter pairs for this reason.

Cluster ``spare_east_end_1`` holds the nearest spare register and a ``mux2_2``. The register's D takes the OR net,
its CLK leaves the ``u_gate_fab`` clone net for the ``clkbuf_4`` feed ``clock_pclk_feed_12``, which clocks two
free-running ``pclk`` registers 20 um away, and its SCE stays on ``scan_en``. The ``mux2_2`` is the reset AND: A0
stays on the cluster's low tie, A1 takes Q and S the synchronised reset net ``net7545``, a leaf of the buffer tree
behind the test-mode mux after ``u_reset_sync_pclk``. The register's D, and the mux's A1 and S, leave the low tie.

The first runs stopped on three errors in the stage's own tracing. The test-mode select of the reset mux comes
through two inverter pairs, the ``pclk`` scan path passes inverters, which the trace did not follow at first, and an
inverter's output is ``Y``, not ``X``. Each was mended in the script.

The stage's own timing report freed ``test_mode`` at first, as the release's ECO stage does for repair, and read a
path from ``presetn`` through the test-mode mux and the AND to ``irq`` at -12.71 ns against the 13 ns bound on reset
inputs with its 18 ns output budget. In the ``func`` mode, which holds ``test_mode`` at 0, the path does not exist,
and in ``shift`` ``presetn`` is held high. The stage repairs nothing, so it now keeps the modes' case analysis, and
reads +0.48 ns setup and +0.10 ns hold on its estimates.

Frozen check: layers
--------------------

The first configuration listed met1 to met4 under ``[frozen] layers``, taking it as the layers allowed to change.
The check reads it as the layers that must stay as they were, and failed on the nine rerouted nets::

    FAIL  frozen       3 of 10 items passed
            pass base_layers: 0 changes
            fail layer/met1: 9 changes: clknet_leaf_6__00606_ (M1M2_PR gone from 4645.31 724.71), ...

The configuration now names ``via4`` and ``met5``, the layers above the routing that must not change, and keeps
``base_layers``, ``pins`` and ``outline``. The router's pin vias (``L1M1_PR``) count as met1 changes, and the base
layers stay clean.

Frozen check: a renamed spare
-----------------------------

The plan keeps a used spare's name unless the frozen check takes a rename as no change. A copy of the ECO'd DEF with
``spare_east_end_1_reg`` renamed ``u_regs.irq_q`` gave::

    PASS  frozen       5 of 5 items passed
            pass base_layers: 0 changes
    figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=9

The base layers are the same, but the check counts the renamed cell as one removed and one added, which fails the
goals of no cell added or removed. The used spares keep their names, and ``build/eco/flow/used_spares.txt`` lists
them with their roles for the scan and floorplan checks. With the names kept, the figures are 0 added, 0 removed, 0
moved, 0 resized and 9 nets rerouted.

Not checked here
----------------

The function checks waited for the patched model and testbench. The layout checks are in :doc:`r32_irq_eco_layout`.
