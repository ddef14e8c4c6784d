R37 Timing study of release 2.1 at 10 ns
========================================

Release 2.1's routed layout was timed at the 100 MHz grade's constraints with no layout change, to find which paths
the faster clock breaks and which of them lie inside loops. The layout is the one that the release run R36 built from
commit f6a8dfa (``8_irq_eco.def``). It was extracted with the kit's max rules and timed at ss 1.60 V 100 C with
release 3.0's ``constraints/func.sdc``: ``clk_core`` at 10.0 ns with 0.3 ns setup uncertainty, 5% OCV, the SRAMs
derated by 10%, and crossings and reset inputs bounded by 9.5 ns. The study is ``make timing-study`` of commit edc20ef
with ``STUDY_FLOW_DIR`` and ``STUDY_DEF`` on that layout, once with the specification's bound of +0.6 ns and once with
+1.0 ns for the SRAM pins::

    wns max -2.54
    tns max -742.61
    timing study: 764 path ends, 150 ending in loops, 82 endpoint words

A path counts as a loop when its start and end lie in one strongly connected part of the cell graph, and as running
into a loop when only its end does. The butterflies' ``delay_*[0]`` paths from the partner input run into the loop of
their delay line: a register on them lengthens the loop, as RR-13 says, although their start lies outside it.

By unit and endpoint group
--------------------------

Every endpoint below +0.6 ns, with its worst path (``study.summary.txt``):

================  ==============  ============  =====  ========
Unit              Endpoint group  Kind          Ends   Worst ns
================  ==============  ============  =====  ========
u_fft.u_stage2    registers       into a loop   19     -2.538
u_window          registers       feed-forward  102    -2.485
u_fft.u_stage4    registers       feed-forward  19     -2.420
u_peak            enable flops    feed-forward  59     -2.387
u_fft.u_rotate2   registers       feed-forward  113    -2.378
u_peak            enable flops    into a loop   31     -2.357
u_fft.u_rotate1   registers       feed-forward  116    -2.344
u_power           registers       feed-forward  90     -2.301
u_fft.u_stage4    registers       into a loop   21     -2.293
u_fft.u_stage1    registers       into a loop   16     -2.248
u_fft.u_stage2    registers       feed-forward  16     -2.217
u_peak            registers       into a loop   4      -2.165
u_fft.u_stage3    registers       feed-forward  16     -2.137
u_fft.u_stage3    registers       into a loop   14     -2.094
u_presum          registers       into a loop   11     -2.092
u_peak            registers       feed-forward  1      -1.878
u_fft.u_stage1    registers       feed-forward  15     -1.845
u_peak            registers       loop          1      -1.595
u_core_control    registers       into a loop   23     -1.011
u_sequencer       registers       into a loop   2      -0.289
u_gate_presum     registers       feed-forward  1      -0.078
u_core_control    registers       loop          3      -0.046
u_gate_bank_0     registers       feed-forward  1      +0.355
u_drain           enable flops    feed-forward  40     +0.429
u_sequencer       registers       loop          1      +0.433
u_result_fifo     enable flops    feed-forward  25     +0.455
u_drain           enable flops    loop          4      +0.459
================  ==============  ============  =====  ========

By group, 605 ends are plain registers and 159 enable flops. No SRAM pin, clock-gate enable, port, crossing or reset
input is below +0.6 ns. At +1.0 ns the list grows to 939 ends, still with no SRAM pin, and with one crossing
(``u_core_control``, +0.709 ns against the 9.5 ns bound). By kind, 9 ends are inside a loop, 141 run into one and 614
are feed-forward.

The loops that hold listed endpoints (``study.loops.txt``; a ripple carry makes one part a bit):

* the control loop of ``u_core_control``, ``u_sequencer`` and ``u_drain`` (1,521 cells), and the control counter
  ``count_q``, at -1.011 ns at worst;
* the presum accumulator ``u_presum.sum_q``, -2.092 ns;
* the picker's ``total``, ``dividend`` (the divider's remainder) and ``above_best`` (the best-power compare), -2.357,
  -2.324 and -2.165 ns;
* the delay lines of the four butterfly stages, ``delay_re[0]`` and ``delay_im[0]``, -2.538 ns at worst (stage 2).

The worst endpoint words, with their bits and most common start::

    -2.538   10  u_fft.g_radix2.u_stage2.delay_re[0]  [registers; into a loop]  from u_fft.g_radix2.u_rotate1.out_re
    -2.485   19  u_window.q_high  [registers; feed-forward]  from u_window.sample_column
    -2.420    8  u_fft.g_radix2.u_stage4.out_re  [registers; feed-forward]  from u_fft.g_radix2.u_stage3.out_valid
    -2.387   15  u_peak.rest  [enable flops; feed-forward]  from u_peak.best_power (10), u_peak.total (5)
    -2.378   12  u_fft.g_radix2.u_rotate2.re_sine_high  [registers; feed-forward]  from u_fft.g_radix2.u_stage2.out_index
    -2.357   14  u_peak.total  [enable flops; into a loop]  from u_peak.total
    -2.324   21  u_peak.dividend  [enable flops; into a loop]  from u_peak.neighbour_second
    -2.301    8  u_power.q_low_square  [registers; feed-forward]  from u_fft.g_radix2.u_stage4.out_im
    -2.092   11  u_presum.sum_q  [registers; into a loop]  from u_presum.stage3_q_q

The RTL plan
------------

Every failing path ends in a sum, a product or a compare that release 2.1's synthesis built as a ripple chain,
because it had time to spare at 13.333 ns. Synthesis builds each operator's carry network to the clock, wide where
there is no time, so the first step is to synthesise the unchanged RTL at the 10 ns clock and read what it builds
before any register is added. That is the adder's form from synthesis that the plan's rules allow inside loops. Run on
commit edc20ef's RTL, synthesis at the two clocks gives:

============================================  ===============  ===============
Synthesis figure                              13.333 ns clock  10.0 ns clock
============================================  ===============  ===============
cells (registers)                             18,974 (6,098)   21,063 (6,098)
full-adder cells (``fa``)                     1,477            1,073
XOR and XNOR cells                            859              1,281
45-bit sum of 3 rows, output at (picker)      9.186 ns         5.692 ns
24-bit product 16 x 8, output at (rotators)   10.316 ns        9.486 ns
estimated slack by synthesis                  +0.11 ns         +0.09 ns
============================================  ===============  ===============

(The 13.333 ns column comes from the same script on the same RTL with that clock and release 2.1's uncertainty and
bounds, in a scratch folder; the cell counts of release 2.1's own synthesis were 18,933.) The 10 ns netlist has the
same registers, so no cycle of the drain, the picker's schedule or the presum changes.

The plan is therefore:

#. Loops (butterfly delay lines, ``total``, the remainder, the best-power compare, the presum sum, the control
   loop): the carry networks that synthesis builds at 10 ns. No register is added in any loop.
#. Feed-forward arithmetic after the banks (window, rotators, power): the same. A pipeline register is added only
   where the layout at 10 ns still leaves a path below 0 after its repair, naming the path.
#. The picker keeps its 16-step schedule unchanged (RR-14), and the presum and corner turn their cycles.
#. Layout at 10 ns with the release 2.0 floorplan follows at once (R38), and its paths decide whether any register is
   needed.

Open
----

* The study times release 2.1's layout, whose cells were sized for 13.333 ns; its figures say where the logic is
  deep, not what a 10 ns layout gives.
* The loop sort follows cells, not words: a path from a word outside a loop into one counts as running into it,
  whatever the RTL would allow there.
