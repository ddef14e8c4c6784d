--- a/model/dph_model.py
+++ b/model/dph_model.py
@@ -424,6 +424,73 @@
     return PhaseResult(frames, accepted, invalid, ignored, end)
 
 
+# Interrupt
+FLAG_OVERRUN = 0x01
+FLAG_INVALID = 0x02
+FLAG_IGNORED = 0x04
+FLAG_DROPPED = 0x08
+FLAG_ABANDONED = 0x10
+FLAG_DONE = 0x20
+FLAG_BITS = 0x3F
+
+
+@dataclass
+class PclkCycle:
+    """The register file's inputs in the pclk cycle that ends at one edge."""
+    events: int = 0
+    clear: int = 0
+    mask: int = None
+    presetn: bool = True
+
+
+class Interrupt:
+    """FLAGS, IRQ_MASK and irq at the level of their registers, one step per pclk edge."""
+
+    def __init__(self, flags=0, mask=0):
+        self.flags = flags & FLAG_BITS
+        self.mask = mask & FLAG_BITS
+        self.irq_q = int(bool(self.flags & self.mask))
+        self.release_first = 1
+        self.release_second = 1
+
+    @property
+    def rst_n(self):
+        return self.release_second
+
+    @property
+    def irq(self):
+        return self.irq_q & self.rst_n
+
+    # presetn clears the flags, the mask and the synchroniser without waiting for an edge
+    def assert_reset(self):
+        self.flags = 0
+        self.mask = 0
+        self.release_first = 0
+        self.release_second = 0
+
+    def edge(self, cycle):
+        if not cycle.presetn:
+            self.assert_reset()
+
+        # irq_q has no reset and takes the term at every edge
+        irq_q = int(bool(self.flags & self.mask))
+
+        # An event wins over the clear of its own flag
+        flags = self.flags
+        mask = self.mask
+        if self.rst_n:
+            flags = (flags & ~cycle.clear | cycle.events) & FLAG_BITS
+            if cycle.mask is not None:
+                mask = cycle.mask & FLAG_BITS
+
+        if cycle.presetn:
+            self.release_first, self.release_second = 1, self.release_first
+        self.flags = flags
+        self.mask = mask
+        self.irq_q = irq_q
+        return self.irq
+
+
 # Command line
 def parse_words(text):
     return [int(word, 16) for word in text.replace(",", " ").split()]
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -5,6 +5,7 @@
 import os
 import random
 import sys
+from dataclasses import dataclass, replace
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import dph_model as model  # noqa: E402
@@ -12,6 +13,8 @@
 COMMAND = "python3 model/make_cases.py"
 STIM_MARK = 0x5354
 BEAT_MARK = 0x4254
+IRQ_MARK = 0x4951
+IRQ_NAME = "irq_timing"
 
 
 def random_coefficients(rng):
@@ -222,6 +225,75 @@
     CASES[f"{name}_dc"] = with_dc_exclude(CASES[name])
 
 
+# Interrupt timing cases. Each is a window of pclk edges around its edge 0, the edge that ends the case's write or
+# at which its event reaches FLAGS, and gives the levels of irq that the bench expects after every edge.
+@dataclass
+class IrqCase:
+    name: str
+    flags: int
+    mask: int
+    cycles: dict
+    first: int = -2
+    last: int = 4
+    reads: tuple = ()
+    reset: tuple = ()
+
+
+INVALID = model.FLAG_INVALID
+IGNORED = model.FLAG_IGNORED
+DONE = model.FLAG_DONE
+
+# The clear with an event writes INVALID as well. An event wins only at the edge of the write itself, so the flag
+# read after the case shows that the event came no earlier than the write.
+IRQ_CASES = [
+    IrqCase("mask_rise", INVALID, 0, {0: model.PclkCycle(mask=INVALID)}),
+    IrqCase("event_ignored_held", IGNORED, INVALID, {0: model.PclkCycle(events=INVALID)}),
+    IrqCase("clear_with_event", IGNORED, INVALID | IGNORED,
+            {0: model.PclkCycle(events=INVALID, clear=INVALID | IGNORED)}),
+    IrqCase("event", 0, INVALID, {0: model.PclkCycle(events=INVALID)}),
+    IrqCase("mask_with_event", 0, INVALID, {0: model.PclkCycle(events=INVALID, mask=0)}),
+    IrqCase("clear_read_back", INVALID, INVALID, {0: model.PclkCycle(clear=INVALID)}, reads=(3,)),
+    IrqCase("reset", INVALID | DONE, INVALID | DONE, {}, last=7, reset=(0, 1, 2, 3)),
+]
+
+
+def irq_words(number, case, interrupt=model.Interrupt):
+    edges = list(range(case.first, case.last + 1))
+    state = interrupt(case.flags, case.mask)
+    words = []
+    for offset in edges:
+        cycle = replace(case.cycles.get(offset, model.PclkCycle()), presetn=offset not in case.reset)
+        word = (offset & 0xFF) << 56 | cycle.events << 48 | int(cycle.presetn) << 24
+
+        # presetn falls in the cycle before the first edge that it holds
+        if offset in case.reset and offset - 1 not in case.reset:
+            state.assert_reset()
+            word |= 1 << 17 | state.irq << 16
+        word |= state.edge(cycle)
+        if cycle.clear:
+            word |= 1 << 47 | cycle.clear << 40
+        if cycle.mask is not None:
+            word |= 1 << 39 | cycle.mask << 32
+        if offset in case.reads:
+            word |= 1 << 31
+        words.append(word)
+    header = [IRQ_MARK << 48 | number << 40 | len(edges) << 32,
+              case.flags << 56 | case.mask << 48 | state.flags << 40 | state.mask << 32]
+    return header + words
+
+
+def generate_irq(out_dir):
+    words = []
+    for number, case in enumerate(IRQ_CASES):
+        case_words = irq_words(number, case)
+        levels = "".join(str(word & 1) for word in case_words[2:])
+        print(f"{IRQ_NAME}: case {number} {case.name} edges {case.first}..{case.last} irq {levels} "
+              f"flags {case_words[1] >> 40 & 0x3F:02x} mask {case_words[1] >> 32 & 0x3F:02x} after")
+        words.extend(case_words)
+    names = ", ".join(f"{number} {case.name}" for number, case in enumerate(IRQ_CASES))
+    write_hex(os.path.join(out_dir, f"{IRQ_NAME}.hex"), words, f"expected irq of the interrupt timing cases: {names}")
+
+
 # File writing
 def stim_words(number, phase):
     words = [
@@ -285,11 +357,14 @@
     parser = argparse.ArgumentParser(description="Write the testbench's stimulus and expected beats.")
     parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                       "cases"))
-    parser.add_argument("names", nargs="*", help=f"runs to write (default all: {' '.join(CASES)})")
+    parser.add_argument("names", nargs="*", help=f"runs to write (default all: {' '.join(CASES)} {IRQ_NAME})")
     args = parser.parse_args(argv)
     os.makedirs(args.out, exist_ok=True)
-    for name in args.names or CASES:
-        generate(name, args.out)
+    for name in args.names or [*CASES, IRQ_NAME]:
+        if name == IRQ_NAME:
+            generate_irq(args.out)
+        else:
+            generate(name, args.out)
     return 0
 
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -283,6 +283,68 @@
     print("cases: DC_EXCLUDE is bit 16 of a phase's second word, zero in release 1.0 files")
 
 
+# Interrupt levels of each timing case, irq just after presetn falls, and FLAGS after the case
+IRQ_EXPECTED = {
+    "mask_rise": ("0001111", [], 0x02),
+    "event_ignored_held": ("0001111", [], 0x06),
+    "clear_with_event": ("1111111", [], 0x02),
+    "event": ("0001111", [], 0x02),
+    "mask_with_event": ("0000000", [], 0x02),
+    "clear_read_back": ("1110000", [], 0x00),
+    "reset": ("1100000000", [0], 0x00),
+}
+
+
+def irq_faults(interrupt):
+    faults = []
+    if [case.name for case in make_cases.IRQ_CASES] != list(IRQ_EXPECTED):
+        faults.append("the interrupt cases are not the expected ones")
+    for number, case in enumerate(make_cases.IRQ_CASES):
+        words = make_cases.irq_words(number, case, interrupt)
+        levels = "".join(str(word & 1) for word in words[2:])
+        at_fall = [word >> 16 & 1 for word in words[2:] if word >> 17 & 1]
+        flags = words[1] >> 40 & model.FLAG_BITS
+        expected = IRQ_EXPECTED.get(case.name)
+        if (levels, at_fall, flags) != expected:
+            faults.append(f"{case.name}: irq {levels} at presetn {at_fall} flags {flags:02x}, expected {expected}")
+    return faults
+
+
+def test_irq_cases():
+    faults = irq_faults(model.Interrupt)
+    assert not faults, "; ".join(faults)
+    print("interrupt: irq one pclk edge late, no dip or pulse where a write meets an event, low from presetn")
+
+
+def test_irq_faults_are_seen():
+    # Release 2.0, a register fed from the next flags, no AND with the reset and a clear that beats the event must
+    # each be caught
+    class Combinational(model.Interrupt):
+        @property
+        def irq(self):
+            return int(bool(self.flags & self.mask))
+
+    class NextFlags(model.Interrupt):
+        def edge(self, cycle):
+            term = (self.flags & ~cycle.clear | cycle.events) & self.mask
+            super().edge(cycle)
+            self.irq_q = int(bool(term))
+            return self.irq
+
+    class Unqualified(model.Interrupt):
+        @property
+        def irq(self):
+            return self.irq_q
+
+    class ClearWins(model.Interrupt):
+        def edge(self, cycle):
+            return super().edge(model.PclkCycle(cycle.events & ~cycle.clear, cycle.clear, cycle.mask, cycle.presetn))
+
+    for interrupt in (Combinational, NextFlags, Unqualified, ClearWins):
+        assert irq_faults(interrupt), f"{interrupt.__name__} went unnoticed"
+    print("interrupt: four wrong interrupt models are caught")
+
+
 TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
 
 if __name__ == "__main__":
--- /dev/null
+++ b/tests/cases/irq_timing.hex
@@ -0,0 +1,68 @@
+// generated by python3 model/make_cases.py, do not edit
+// expected irq of the interrupt timing cases: 0 mask_rise, 1 event_ignored_held, 2 clear_with_event, 3 event, 4 mask_with_event, 5 clear_read_back, 6 reset
+4951000700000000
+0200020200000000
+fe00000001000000
+ff00000001000000
+0000008201000000
+0100000001000001
+0200000001000001
+0300000001000001
+0400000001000001
+4951010700000000
+0402060200000000
+fe00000001000000
+ff00000001000000
+0002000001000000
+0100000001000001
+0200000001000001
+0300000001000001
+0400000001000001
+4951020700000000
+0406020600000000
+fe00000001000001
+ff00000001000001
+0002860001000001
+0100000001000001
+0200000001000001
+0300000001000001
+0400000001000001
+4951030700000000
+0002020200000000
+fe00000001000000
+ff00000001000000
+0002000001000000
+0100000001000001
+0200000001000001
+0300000001000001
+0400000001000001
+4951040700000000
+0002020000000000
+fe00000001000000
+ff00000001000000
+0002008001000000
+0100000001000000
+0200000001000000
+0300000001000000
+0400000001000000
+4951050700000000
+0202000200000000
+fe00000001000001
+ff00000001000001
+0000820001000001
+0100000001000000
+0200000001000000
+0300000081000000
+0400000001000000
+4951060a00000000
+2222000000000000
+fe00000001000001
+ff00000001000001
+0000000000020000
+0100000000000000
+0200000000000000
+0300000000000000
+0400000001000000
+0500000001000000
+0600000001000000
+0700000001000000
