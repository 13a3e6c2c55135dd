--- a/model/badlands_model.py
+++ b/model/badlands_model.py
@@ -332,6 +332,7 @@
 CONTROL_ARM = 1
 CONTROL_IRQ_ENABLE = 2
 CONTROL_CONTINUE = 4
+CONTROL_ERROR_IRQ_ENABLE = 0x78     # release 1.1, one bit per STATUS error bit [6:3]
 
 BLOCK_SAMPLES = POINTS * CIC_RATIO
 
@@ -351,6 +352,7 @@
     ramp_gain: int = 0
     irq_enable: bool = False
     continue_mode: bool = False
+    error_irq_enable: int = 0
 
     def write(self, address, data):
         """Returns True for a write of CONTROL with ARM set."""
@@ -358,6 +360,7 @@
         if address == REG_CONTROL:
             self.irq_enable = bool(data & CONTROL_IRQ_ENABLE)
             self.continue_mode = bool(data & CONTROL_CONTINUE)
+            self.error_irq_enable = data & CONTROL_ERROR_IRQ_ENABLE
             return bool(data & CONTROL_ARM)
         if address == REG_CHIRP_START:
             self.chirp_start = data
@@ -376,6 +379,12 @@
         return False
 
     @property
+    def control(self):
+        """CONTROL as read back. ARM reads 0."""
+        return (int(self.irq_enable) * CONTROL_IRQ_ENABLE | int(self.continue_mode) * CONTROL_CONTINUE
+                | self.error_irq_enable)
+
+    @property
     def kp(self):
         return self.loop_config & 15
 
@@ -535,7 +544,9 @@
                 break
 
     done = ended
-    return Result(blocks, plane, written, done, done and registers.irq_enable, saturated, overrange, sweep + 1)
+    status = STATUS_DONE * done | STATUS_SATURATED * saturated | STATUS_OVERRANGE * overrange
+    return Result(blocks, plane, written, done, irq_level(status, registers.control), saturated, overrange,
+                  sweep + 1)
 
 
 # -----------------------------------------------------------------------------
@@ -558,6 +569,25 @@
 }
 
 
+# Bits that a write of 1 to STATUS clears. ADC_OVERFLOW falls only with the
+# ADC reset and rst_n.
+STATUS_CLEAR_BY_WRITE = STATUS_DONE | STATUS_SATURATED | STATUS_OVERRANGE | STATUS_PACKET_ERROR
+
+
+def status_next(status, sets=0, written=0):
+    """STATUS one core cycle on, from the bits set in that cycle and the data
+    of a STATUS write executed in it. A set in the cycle of its clear wins."""
+    return sets | (status & ~(written & STATUS_CLEAR_BY_WRITE))
+
+
+def irq_level(status, control):
+    """irq one core cycle after STATUS and CONTROL hold these values: DONE with
+    IRQ_ENABLE, or since release 1.1 any error bit of STATUS whose enable
+    in CONTROL[6:3], at the same bit position, is set."""
+    done = bool(status & STATUS_DONE) and bool(control & CONTROL_IRQ_ENABLE)
+    return done or bool(status & control & CONTROL_ERROR_IRQ_ENABLE)
+
+
 def status_after_reset(status, resets, test_mode=False):
     """STATUS after the soft resets named in resets, or after rst_n.
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,12 +9,17 @@
 import numpy as np
 import pytest
 
-sys.path.insert(0, str(Path(__file__).resolve().parent))
+# A patched copy of the model and these tests is run from the build folder,
+# where it stands without the case generator and the committed cases, so
+# those are then taken from the checkout that pytest runs in.
+MODEL = Path(__file__).resolve().parent
+REPOSITORY = MODEL.parent if (MODEL.parent / "tests" / "cases").is_dir() else Path.cwd()
+sys.path.insert(0, str(MODEL))
+sys.path.insert(1, str(REPOSITORY / "model"))
 import badlands_model as model  # noqa: E402
 import make_cases  # noqa: E402
 
 GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(model.ITERATIONS))
-REPOSITORY = Path(__file__).resolve().parent.parent
 
 # bounds of the quantized units against floating point
 ROTATE_ERROR = 32           # LSB on x14, y14 at any input of 18-bit range
@@ -540,3 +545,97 @@
     with pytest.raises(ValueError):
         model.position_after_trigger(drift_result, 0)
 
+
+# -----------------------------------------------------------------------------
+# Error interrupt (release 1.1)
+# -----------------------------------------------------------------------------
+
+ERROR_BITS = [model.STATUS_SATURATED, model.STATUS_OVERRANGE, model.STATUS_ADC_OVERFLOW, model.STATUS_PACKET_ERROR]
+
+
+def test_control_field_written_and_read_back():
+    registers = model.Configuration()
+    assert registers.control == 0
+    assert registers.write(model.REG_CONTROL, 0xFFFFFFFF)
+    assert registers.control == 0x7E
+    assert not registers.write(model.REG_CONTROL, 0xFFFFFFF8)
+    assert registers.control == 0x78 and not registers.irq_enable and not registers.continue_mode
+    for bit in ERROR_BITS:
+        registers.write(model.REG_CONTROL, bit | model.CONTROL_CONTINUE)
+        assert registers.error_irq_enable == bit
+        assert registers.control == bit | model.CONTROL_CONTINUE
+
+
+def test_each_error_source_with_its_enable_set_and_clear():
+    for bit in ERROR_BITS:
+        others = model.CONTROL_ERROR_IRQ_ENABLE & ~bit
+        assert model.irq_level(bit, bit)
+        assert not model.irq_level(bit, others | model.CONTROL_IRQ_ENABLE)
+        assert model.irq_level(bit | model.STATUS_DONE, others | model.CONTROL_IRQ_ENABLE)
+        assert not model.irq_level(bit | model.STATUS_ARMED | model.STATUS_RUNNING, others)
+
+
+def test_done_with_and_without_error_enables():
+    every_error = sum(ERROR_BITS)
+    assert model.irq_level(model.STATUS_DONE, model.CONTROL_IRQ_ENABLE)
+    assert not model.irq_level(model.STATUS_DONE, model.CONTROL_ERROR_IRQ_ENABLE)
+    assert not model.irq_level(model.STATUS_DONE | every_error, model.CONTROL_CONTINUE)
+    assert model.irq_level(model.STATUS_DONE, model.CONTROL_IRQ_ENABLE | model.CONTROL_ERROR_IRQ_ENABLE)
+    assert not model.irq_level(model.STATUS_DONE | every_error, 0)
+
+
+def run_cycles(status, control, steps):
+    """irq after each of the (sets, written) cycles, registered one cycle late."""
+    levels = []
+    irq = model.irq_level(status, control)
+    for sets, written in steps:
+        levels.append(irq)
+        irq = model.irq_level(status, control)
+        status = model.status_next(status, sets, written)
+    levels.append(irq)
+    return status, levels
+
+
+def test_irq_falls_one_cycle_after_the_last_enabled_source_clears():
+    control = model.STATUS_OVERRANGE | model.STATUS_PACKET_ERROR
+    status = model.STATUS_OVERRANGE | model.STATUS_PACKET_ERROR | model.STATUS_SATURATED
+    status, levels = run_cycles(status, control, [(0, 0), (0, model.STATUS_PACKET_ERROR), (0, 0),
+                                                  (0, model.STATUS_OVERRANGE), (0, 0), (0, 0)])
+    assert status == model.STATUS_SATURATED
+    assert levels == [True, True, True, True, True, False, False]
+
+
+def test_set_in_the_cycle_of_its_clear_wins():
+    bit = model.STATUS_OVERRANGE
+    status, levels = run_cycles(bit, bit, [(bit, bit), (0, 0), (0, 0)])
+    assert status == bit and all(levels)
+    status, levels = run_cycles(bit, bit, [(0, bit), (bit, 0), (0, 0), (0, 0)])
+    assert status == bit and levels == [True, True, False, True, True]
+
+
+def test_adc_overflow_is_cleared_only_by_the_adc_reset():
+    bit = model.STATUS_ADC_OVERFLOW
+    assert model.status_next(bit, 0, 0xFFFFFFFF) == bit
+    assert model.irq_level(model.status_after_reset(bit, ["datapath", "link"]), bit)
+    assert not model.irq_level(model.status_after_reset(bit, ["adc"]), bit)
+    assert model.irq_level(model.status_after_reset(bit, ["adc"], test_mode=True), bit)
+    assert not model.irq_level(model.status_after_reset(bit, ["rst_n"]), bit)
+
+
+def test_integration_irq_from_an_error_enable():
+    case = make_cases.saturate()
+    adc, ovr, triggers, writes = make_cases.build(case)
+    dry = model.run(adc, triggers, writes, preloads=[(t, 0, 0) for t in range(128)], ovr=ovr)
+    preloads = make_cases.saturate_preloads(case, dry)
+    arm = [index for index, (sweep, address, _) in enumerate(writes) if sweep == 0 and address == model.REG_CONTROL][-1]
+
+    def with_control(control):
+        changed = list(writes)
+        changed[arm] = (0, model.REG_CONTROL, control)
+        return model.run(adc, triggers, changed, preloads=preloads, ovr=ovr)
+
+    plain = model.CONTROL_ARM | model.CONTROL_CONTINUE
+    assert with_control(plain | model.CONTROL_IRQ_ENABLE).irq
+    assert not with_control(plain).irq
+    assert with_control(plain | model.STATUS_SATURATED).irq
+    assert not with_control(plain | model.STATUS_OVERRANGE | model.STATUS_PACKET_ERROR).irq
