R35 The bench check that kills the ECO's surviving mutant
=========================================================

Run R34 left one more drawn mutant alive in the ECO's configuration than in release 2.0's: ``u_regs.flags_q[3]``
stuck at 1 in ``flags_q & irq_mask_q`` (survivor 26), since no bench run set bit 3 of ``IRQ_MASK`` with ``FLAGS[3]``
clear and looked at ``irq``. Commit f6a8dfa adds that check to the ECO's bench (``eco/tb.patch``, the ``flags`` run):
right after the run writes every ``IRQ_MASK`` bit and reads back ``0x3F``, it reads ``FLAGS`` back as 0 and requires
``irq`` low. The read takes two ``pclk`` cycles, so the registered ``irq`` has settled on the all-enabled mask by then.
Every enable bit is set at once, so a flag term stuck at 1 on any of the six bits fails it, not bit 3 alone.

The run
-------

``make eco-source``, then ``signoff run signoff/dph_irq_eco.toml -j 6 --only bench,mutants`` of commit f6a8dfa in the
work tree, with the release run R36 on 8 threads beside it::

    PASS  bench        17 of 17 items passed, 161 s
    PASS  mutants      2 of 2 items passed, 444 s
            note: survivor 4 (all): ... u_window.part_valid is never reset
            note: survivor 9 (all): ... u_regs.gen_coeff[2].u_gate_coeff.enable_q is never reset
            note: survivor 10 (all): ... u_peak.result_valid inverted in 'result_lead | result_valid', ...
            note: survivor 93 (control): ... u_result_fifo.fab_active_q is never reset
            note: survivor 109 (control): ... 'ignored_count_q != 2'd0' inverted in ..., in the logic of u_core_control.events_pending

The sign-off's mutant table gives the bad input that the new check fails on::

    26,all,caught,"test=flags,seed=1,then=flags_dc,cases=cases","...dph_regs.sv:494: u_regs.flags_q[3] stuck at 1
      in 'flags_q & irq_mask_q', in the logic of u_regs.irq_q (Yosys's $and, pin A, bit 3 of 6)"

and the mutant's ``flags`` run stops on it: ``ERROR 5448.9 ns: irq high with every IRQ_MASK bit set and no flag``.

The ECO's configuration now catches 27 of 30 drawn mutants and 18 of 20 in control logic, as release 2.0's does. The
five that survive are, by place and change, the five that release 2.0's configuration leaves in the release run R36.

Open
----

* The check sets every enable at once. A mutant that made one flag's term read 1 only while some other enable is
  clear would pass it; none of the drawn mutants is of that kind, and no run enables each bit alone.
