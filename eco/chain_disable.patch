diff --git a/model/make_cases.py b/model/make_cases.py
index f71dc96..679538e 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -25,10 +25,15 @@ Steps, loads and records past the halt are listed as if the run went on.
 The runs use their cases in this order, from the bench's reset:
 
 - workload, literal, starve, signature, reset_apb, backpressure: one case.
-- halt: halt_0 to halt_10, each after a FLUSH but the first. halt_0 fails in
-  every slice at once, halt_1 to halt_8 in slice 0 to 7 while shifting,
-  halt_9 in slice 3 while its lane is starved, halt_10 in slice 6 just
-  before a capture step.
+- halt: halt_0 to halt_11 and disable_quiet, each after a FLUSH but the
+  first. halt_0 fails in every slice at once, halt_1 to halt_8 in slice 0
+  to 7 while shifting, halt_9 in slice 3 while its lane is starved, halt_10
+  in slice 6 just before a capture step. halt_11 fails in slice 5 on one
+  enabled chain beside differing chains that are masked, disabled or both,
+  while slice 1 differs only on disabled chains. disable_quiet enables the
+  halt in slices 0 to 3 and makes no halt: slice 2 differs only on a
+  disabled chain, slice 3 has every chain disabled, and slice 6 fails
+  without halt.
 - reset_core: reset_core_a, core reset, reset_core_b.
 - restart: restart_a (halts), FLUSH, restart_b.
 - registers: the APB script alone, with pat_source_ready high and no words.
@@ -45,11 +50,17 @@ The runs use their cases in this order, from the bench's reset:
   maps every output of both crossbars takes every odd offset. Then the APB
   script of maps_read reads back every map entry of slice 0, the bench
   applies a core reset, and maps_reset runs on the maps that the reset left.
+  Then disable_live runs with a broadcast write to DISABLE_LO in its
+  middle. Its files hold the run with the value before the write, and those
+  of disable_live_after, which the bench does not run, hold the same run
+  with the value after it; regs.hex of disable_live_after holds that one
+  write. Every shift from 280 to 343 of both makes a record in every slice.
 
 Map offsets stay within -16 to 15, so the results hold for any XBAR_REACH
 from 32 to 64.
 """
 
+import copy
 import os
 import random
 import sys
@@ -77,16 +88,19 @@ def field(offset):
     return offset & 0x3F
 
 
-def configuration(ctrl, steps, loop_value, passes, load_maps, unload_maps, polys=None, seeds=None):
+def configuration(ctrl, steps, loop_value, passes, load_maps, unload_maps, polys=None, seeds=None, disables=None):
     table = steps + [0] * (16 - len(steps))
     result = []
     for number in range(model.SLICES):
+        disable = disables[number] if disables else 0
         values = {
-            model.CTRL: ctrl,
+            model.CTRL: ctrl[number] if isinstance(ctrl, list) else ctrl,
             model.LOOP: loop_value,
             model.PASSES: passes,
             model.MISR_POLY: polys[number] if polys else model.POLY_RESET,
             model.MISR_SEED: seeds[number] if seeds else model.SEED_RESET,
+            model.DISABLE_LO: disable & model.MASK32,
+            model.DISABLE_HI: disable >> 32,
         }
         for index in range(16):
             values[model.STEP + 4 * index] = table[index]
@@ -302,7 +316,10 @@ def fail_bits(rng, mask, style):
     return bits
 
 
-def make_unloads(rng, expected, masks, offsets, fails, noise):
+# Masks here are the effective ones (mask OR disable). A flip inverts
+# logical chains on top of the noise, and fails on the chains that it leaves
+# open.
+def make_unloads(rng, expected, masks, offsets, fails, noise, flips=None):
     open_shifts = [index for index in range(len(masks)) if masks[index] != MASK64]
     planned = {}
     for shift, style in fails:
@@ -319,6 +336,11 @@ def make_unloads(rng, expected, masks, offsets, fails, noise):
             bits = fail_bits(rng, masks[index], planned[index])
             logical ^= bits
             injected[index] = bits
+        flip = flips(index) if flips else 0
+        if flip:
+            logical ^= flip
+            if flip & ~masks[index] and expected is not None:
+                injected[index] = injected.get(index, 0) | (flip & ~masks[index] & MASK64)
         words.append(unload_inverse(logical, offsets))
     return words, injected
 
@@ -378,15 +400,16 @@ def conclude(engine, case):
     return case
 
 
-def finish(engine, case, builders, fails, rng, unload_maps, noise=0.3):
+def finish(engine, case, builders, fails, rng, unload_maps, noise=0.3, flips=None):
     collect_streams(case, builders)
     expected_fails = {}
     for number in range(model.SLICES):
         unit = engine.slices[number]
         expected = None if unit.signature() else builders[number][model.EXPECTED].slices
+        masks = [mask | unit.disable for mask in builders[number][model.MASK].slices]
         case.unloads[number], injected = make_unloads(
-            rng, expected, builders[number][model.MASK].slices, unload_maps[number],
-            fails.get(number, []), noise)
+            rng, expected, masks, unload_maps[number], fails.get(number, []), noise,
+            (flips or {}).get(number))
         expected_fails[number] = injected
     conclude(engine, case)
     for number in range(model.SLICES):
@@ -517,18 +540,22 @@ def run_halt():
     shifting = [step(2, 1), step(0, 100)]
     cases = []
 
-    def sub_run(index, steps, loop_value, fails, special=None):
+    def sub_run(index, steps, loop_value, fails, special=None, disables=None, flips=None, halt_shift=None):
         case = Case("halt_%d" % index, "flush" if index else None)
-        desired = configuration(model.CTRL_HALT_ENABLE, steps, loop_value, 0, load_maps, unload_maps)
+        desired = configuration(model.CTRL_HALT_ENABLE, steps, loop_value, 0, load_maps, unload_maps,
+                                disables=disables)
         shifts = prepare(engine, case, desired)
         builders = builders_for(rng, engine, shifts, plain(start_repeat_lanes=range(0, 8, 2)),
                                 plain(start_repeat_lanes=range(1, 8, 2)), mask_plain(ones_share=0.0))
         if special:
             special(case, builders, shifts)
-        finish(engine, case, builders, fails, rng, unload_maps, noise=0.2)
-        if case.result.halt_limit != min(shift for shifts_list in fails.values() for shift, _ in shifts_list) + 1:
+        finish(engine, case, builders, fails, rng, unload_maps, noise=0.2, flips=flips)
+        if halt_shift is None:
+            halt_shift = min(shift for shifts_list in fails.values() for shift, _ in shifts_list)
+        if case.result.halt_limit != halt_shift + 1:
             raise RuntimeError("%s halts at the wrong shift" % case.name)
         cases.append(case)
+        return case
 
     sub_run(0, shifting, loop(1, 1, 1), {number: [(37, "few")] for number in range(model.SLICES)})
     for number in range(model.SLICES):
@@ -550,9 +577,67 @@ def run_halt():
 
     sub_run(9, [step(2, 1), step(0, 260)], loop(1, 1, 1), {3: [(stall_shift, "bit")]}, starve_lane)
     sub_run(10, [step(0, 50), step(1, 12, 0x6), step(0, 50)], loop(0, 0, 2), {6: [(49, "word")]})
+
+    # Slice 1 has two broken chains, disabled before the run, that differ
+    # in every word. In shift 60 of slice 5 a true fail on chain 27 meets
+    # differing chains that are masked (50), disabled (45) or both (12), and
+    # only chain 27 may fail and halt.
+    broken = (1 << 9) | (1 << 40)
+    true_fail, masked_x, disabled_x, both_x = 1 << 27, 1 << 50, 1 << 45, 1 << 12
+    fail_shift = 60
+    disables = [0] * model.SLICES
+    disables[1] = broken
+    disables[5] = disabled_x | both_x
+    disables[3] = 0x0000FF00FF000000
+
+    def fail_word(case, builders, shifts):
+        mask = Stream(rng)
+        mask.mixed(fail_shift, sparse, ones_share=0.0)
+        mask.literal([(sparse(rng) & ~(true_fail | disabled_x)) | masked_x | both_x])
+        mask.mixed(shifts - fail_shift - 1, sparse, ones_share=0.0)
+        builders[5][model.MASK] = mask
+
+    def slice_five(index):
+        if index == fail_shift:
+            return true_fail | masked_x | disabled_x | both_x
+        return disabled_x | both_x
+
+    case = sub_run(11, shifting, loop(1, 1, 1), {}, fail_word, disables,
+                   {1: lambda index: broken, 5: slice_five}, fail_shift)
+    expected, _ = model.expand(case.streams[5][model.EXPECTED])
+    logical = model.unload_crossbar(case.unloads[5][fail_shift], unload_maps[5], 64)
+    if (logical ^ expected[fail_shift]) & (true_fail | masked_x | disabled_x | both_x) \
+            != true_fail | masked_x | disabled_x | both_x:
+        raise RuntimeError("halt_11: the noise cancelled a bit of the failing word")
+    if case.result.slices[1].records or case.result.slices[5].record_shifts != [fail_shift]:
+        raise RuntimeError("halt_11: records off the plan")
+
+    # No halt: slices 0 to 3 enable it, slice 2 fails only on a disabled
+    # chain and slice 3 has every chain disabled and random unload words,
+    # while slice 6, without halt, fails and records.
+    cases.append(disable_quiet(rng, engine, load_maps, unload_maps))
     return cases
 
 
+def disable_quiet(rng, engine, load_maps, unload_maps):
+    ctrl = [model.CTRL_HALT_ENABLE] * 4 + [0] * 4
+    disables = [0, 0, 1 << 33, MASK64, 0, 0xF0000000000000F0, 0, 0]
+    steps = [step(0, 80), step(1, 1, 0x3), step(0, 60)]
+    desired = configuration(ctrl, steps, loop(0, 2, 2), 0, load_maps, unload_maps, disables=disables)
+    case = Case("disable_quiet", "flush")
+    shifts = prepare(engine, case, desired)
+    builders = builders_for(rng, engine, shifts, plain(), plain(), mask_plain(ones_share=0.0))
+    flips = {2: lambda index: 1 << 33, 3: lambda index: dense(rng)}
+    finish(engine, case, builders, {6: [(10, "few"), (70, "word"), (120, "bit")]}, rng, unload_maps,
+           noise=0.5, flips=flips)
+    for number in range(model.SLICES):
+        if bool(case.result.slices[number].records) != (number == 6):
+            raise RuntimeError("disable_quiet: slice %d records off the plan" % number)
+    if case.result.halt_limit:
+        raise RuntimeError("disable_quiet halts")
+    return case
+
+
 def run_starve():
     rng = random.Random(404)
     engine = model.Engine()
@@ -597,7 +682,10 @@ def run_signature():
     steps = [step(0, 64), step(1, 1, 0x2), step(2, 1)]
     polys = [model.POLY_RESET, 0x1EDC6F41, 0x04C11DB7, 0x741B8CD7, 0x814141AB, 0x32583499, 0xA833982B, 0x000000AF]
     seeds = [model.SEED_RESET, 0, 0x12345678, 0xDEADBEEF, 0x80000000, 0x00000001, 0xCAFEF00D, 0x5A5A5A5A]
-    desired = configuration(model.CTRL_SIGNATURE, steps, loop(0, 2, 2), 4, load_maps, unload_maps, polys, seeds)
+    disables = [0, 1, 1 << 63, 0xFFFFFFFF00000000, 0x00000000FFFFFFFF, 0x0123456789ABCDEF,
+                MASK64 ^ (1 << 17), MASK64]
+    desired = configuration(model.CTRL_SIGNATURE, steps, loop(0, 2, 2), 4, load_maps, unload_maps, polys, seeds,
+                            disables)
     case = Case("signature", None)
     shifts = prepare(engine, case, desired)
     builders = builders_for(rng, engine, shifts, plain(start_repeat_lanes=(0,)), plain(),
@@ -611,7 +699,8 @@ def run_reset_core():
     engine = model.Engine()
     load_maps, unload_maps = slice_maps(rng, 3, 2, 1)
     steps = [step(0, 100), step(1, 1, 0x3), step(2, 2)]
-    desired = configuration(0, steps, loop(0, 2, 2), 3, load_maps, unload_maps)
+    disables = [0x5555555555555555 << (number % 2) for number in range(model.SLICES)]
+    desired = configuration(0, steps, loop(0, 2, 2), 3, load_maps, unload_maps, disables=disables)
     first = Case("reset_core_a", None)
     shifts = prepare(engine, first, desired)
     builders = builders_for(rng, engine, shifts, plain(), plain(), mask_plain())
@@ -626,6 +715,13 @@ def run_reset_core():
     builders = builders_for(rng, engine, shifts, plain(start_repeat_lanes=range(8)),
                             plain(start_repeat_lanes=range(8)), mask_plain(start_repeat_lanes=range(8)))
     finish(engine, second, builders, spread_fails(rng, shifts, 3, early={4: 0}), rng, unload_maps)
+
+    # Every slice must fail in the second case on a chain that the first
+    # one disabled, so that a disable left by the core reset shows.
+    for number in range(model.SLICES):
+        sticky = second.result.slices[number].sticky
+        if not sticky & disables[number]:
+            raise RuntimeError("reset_core_b slice %d fails on no chain disabled before the reset" % number)
     return [first, second]
 
 
@@ -634,7 +730,8 @@ def run_reset_apb():
     engine = model.Engine()
     load_maps, unload_maps = slice_maps(rng, 3, 2, 1)
     steps = [step(1, 1, 0xF), step(2, 2), step(0, 90), step(1, 2, 0x3), step(0, 30), step(1, 1, 0x8)]
-    desired = configuration(0, steps, loop(2, 3, 5), 3, load_maps, unload_maps)
+    disables = [(0x8000000000000001 | (0xFF << (7 * number))) & MASK64 for number in range(model.SLICES)]
+    desired = configuration(0, steps, loop(2, 3, 5), 3, load_maps, unload_maps, disables=disables)
     case = Case("reset_apb", None)
     shifts = prepare(engine, case, desired)
     builders = builders_for(rng, engine, shifts, plain(), plain(), mask_plain())
@@ -873,9 +970,100 @@ def run_maps():
     # each has its own clock gate that reset must open.
     zero = [[0] * model.CHANNELS] * model.SLICES
     cases.append(map_case(rng, engine, "maps_reset", "reset", zero, zero))
+    cases += live_disable(rng, engine, zero)
     return cases
 
 
+# DISABLE WRITE DURING A RUN
+
+LIVE_SHIFTS = 600
+LIVE_WINDOW = range(280, 344)
+LIVE_WRITE = 0x0000FFFF
+
+
+def live_chains(number):
+    return 1 << ((5 * number + 3) % 16), 1 << (16 + (3 * number + 7) % 16)
+
+
+def splice(before, after, first):
+    # Records of the words ahead of `first` from the run with the old value,
+    # the rest from the run with the new one; only the first record of the
+    # run carries the first flag.
+    records = []
+    for record, shift in zip(before.records, before.record_shifts):
+        if shift < first:
+            records.append(record)
+    for record, shift in zip(after.records, after.record_shifts):
+        if shift >= first:
+            records.append(record)
+    return [(record & ~1) | int(index == 0) for index, record in enumerate(records)]
+
+
+def live_disable(rng, engine, zero):
+    # Chain B of each slice is enabled before the write and disabled after
+    # it, chain C the other way, and both differ in every word of the window
+    # that the bench writes in. Every shift there makes a record, and the
+    # records show the first word that met the new value. The window is kept
+    # short because eight slices that fail in every shift fill their record
+    # buffers and stall the strip. Random fails on chains 32 to 47 stay
+    # enabled throughout, and chains 48 to 63 stay disabled and differ at
+    # random.
+    disables = []
+    for number in range(model.SLICES):
+        low = 0xFFFF0000 & ~(1 << (16 + (3 * number + 15) % 16))
+        disables.append((0xFFFF0000 << 32) | low)
+    desired = configuration(0, [step(0, LIVE_SHIFTS)], loop(0, 0, 0), 0, zero, zero, disables=disables)
+    case = Case("disable_live", "flush")
+    shifts = prepare(engine, case, desired)
+    before = copy.deepcopy(engine)
+
+    def mask_style(number, stream, count):
+        keep = sum(live_chains(number))
+        stream.mixed(count, lambda generator: sparse(generator) & ~keep, ones_share=0.0)
+
+    builders = builders_for(rng, engine, shifts, plain(), plain(), mask_style)
+    flips = {}
+    for number in range(model.SLICES):
+        random_fails = {}
+        for index in rng.sample(range(shifts), shifts // 10):
+            random_fails[index] = 1 << (32 + rng.randrange(16))
+
+        def flip(index, both=sum(live_chains(number)), random_fails=random_fails):
+            return (both if index in LIVE_WINDOW else 0) | random_fails.get(index, 0) | (dense(rng) & (0xFFFF << 48))
+        flips[number] = flip
+    finish(engine, case, builders, {}, rng, zero, noise=0.0, flips=flips)
+    check_rate(case)
+
+    address = (model.BROADCAST_WINDOW << 12) | model.DISABLE_LO
+    after = Case("disable_live_after", "flush")
+    after.writes = [(address, LIVE_WRITE)]
+    after.streams = case.streams
+    after.unloads = case.unloads
+    after.advances = case.advances
+    after.shifts = case.shifts
+    late = copy.deepcopy(before)
+    late.write(address, LIVE_WRITE)
+    conclude(late, after)
+
+    # the model's run with the write at one word in each slice against the
+    # splice of the two runs
+    first = [shifts // 2 + number // 2 for number in range(model.SLICES)]
+    middle = copy.deepcopy(before)
+    result = middle.run(case.streams, case.unloads, [(address, LIVE_WRITE, first)])
+    for number in range(model.SLICES):
+        old = case.result.slices[number]
+        new = after.result.slices[number]
+        chain_b, chain_c = live_chains(number)
+        for result_run, chain in ((old, chain_b), (new, chain_c)):
+            seen = [shift for shift, record in zip(result_run.record_shifts, result_run.records)
+                    if model.record_fields(record)["fail"] & (chain_b | chain_c) == chain]
+            if seen != list(LIVE_WINDOW):
+                raise RuntimeError("disable_live slice %d: chains B and C off the plan" % number)
+        if result.slices[number].records != splice(old, new, first[number]):
+            raise RuntimeError("disable_live slice %d: the write during the run differs from the splice" % number)
+    return [case, after]
+
+
 # REGISTER SCRIPT
 
 class Script:
@@ -908,7 +1096,8 @@ def run_registers():
     script = Script(engine)
     case = Case("registers", None)
     offsets = [model.CTRL, model.LOOP, model.PASSES, model.MISR_POLY, model.MISR_SEED, model.MISR,
-               model.COMMAND, model.STICKY_LO, model.STICKY_HI, model.STEP, model.STEP + 60,
+               model.COMMAND, model.STICKY_LO, model.STICKY_HI, model.DISABLE_LO, model.DISABLE_HI,
+               model.STEP, model.STEP + 60,
                model.LOAD_MAP, model.LOAD_MAP + 252, model.UNLOAD_MAP, model.UNLOAD_MAP + 252]
     map_mask = 0xFFFFFFDF
 
@@ -953,8 +1142,39 @@ def run_registers():
     script.write(broadcast(model.PASSES), 0)
     script.read(broadcast(model.PASSES))
 
+    # COMPARE DISABLE
+    disables = (model.DISABLE_LO, model.DISABLE_HI)
+    for number in range(model.SLICES):
+        for offset in disables:
+            script.read(slice_address(number, offset))
+    for value in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0):
+        for offset in disables:
+            script.write(broadcast(offset), value ^ (0xFFFFFFFF if offset == model.DISABLE_HI and value else 0))
+        for number in range(model.SLICES):
+            for offset in disables:
+                script.read(slice_address(number, offset))
+    for number in range(model.SLICES):
+        script.write(slice_address(number, model.DISABLE_LO), 0x11 << (3 * number))
+        script.write(slice_address(number, model.DISABLE_HI), 0x80000000 >> (5 * number))
+        for other in range(model.SLICES):
+            script.read(slice_address(other, model.DISABLE_LO))
+            script.read(slice_address(other, model.DISABLE_HI))
+    for offset in disables:
+        script.read(broadcast(offset))
+
+    # Partial strobes, to one slice and to all
+    for strobe in range(15):
+        script.write(slice_address(6, model.DISABLE_LO), 0xFFFFFFFF ^ (1 << strobe), strobe)
+        script.write(broadcast(model.DISABLE_HI), 0x0F0F0F0F << (strobe % 4), strobe)
+    for number in range(model.SLICES):
+        for offset in disables:
+            script.read(slice_address(number, offset))
+    for offset in disables:
+        script.write(broadcast(offset), 0)
+        script.read(broadcast(offset))
+
     # UNMAPPED ADDRESSES
-    for address in (0x0010, 0x0FFC, 0x9000, 0x9008, 0xE004, 0x1028, 0x103C, 0x1080, 0x10FC, 0x1300,
+    for address in (0x0010, 0x0FFC, 0x9000, 0x9008, 0xE004, 0x1030, 0x103C, 0x1080, 0x10FC, 0x1300,
                     0x1FFC, 0xF300):
         script.read(address)
     for address in (0x9008, 0xA00C, 0xE014, 0x1030, 0x1300):
diff --git a/model/sce_model.py b/model/sce_model.py
index ddfe2b5..8626644 100644
--- a/model/sce_model.py
+++ b/model/sce_model.py
@@ -41,6 +41,8 @@ MISR = 0x018
 COMMAND = 0x01C
 STICKY_LO = 0x020
 STICKY_HI = 0x024
+DISABLE_LO = 0x028
+DISABLE_HI = 0x02C
 STEP = 0x040
 LOAD_MAP = 0x100
 UNLOAD_MAP = 0x200
@@ -200,12 +202,12 @@ def unload_crossbar(data, offsets, reach):
 
 # COMPARE AND SIGNATURE
 
-def fail_vector(unload, expected, mask):
-    return (unload ^ expected) & ~mask & MASK64
+def fail_vector(unload, expected, mask, disable=0):
+    return (unload ^ expected) & ~(mask | disable) & MASK64
 
 
-def misr_step(misr, poly, unload, mask):
-    masked = unload & ~mask & MASK64
+def misr_step(misr, poly, unload, mask, disable=0):
+    masked = unload & ~(mask | disable) & MASK64
     fold = (masked & MASK32) ^ (masked >> 32)
     feedback = poly if (misr >> 31) & 1 else 0
     return ((misr << 1) & MASK32) ^ feedback ^ fold
@@ -243,6 +245,7 @@ class Slice:
         self.sticky = 0
         self.errors = 0
         self.halt_request = False
+        self.disable = 0
         self.steps = [0] * 16
         self.load_map = [0] * CHANNELS
         self.unload_map = [0] * CHANNELS
@@ -278,6 +281,10 @@ class Slice:
             self.poly = data & MASK32
         elif offset == MISR_SEED:
             self.seed = data & MASK32
+        elif offset == DISABLE_LO:
+            self.disable = (self.disable & ~MASK32) | (data & MASK32)
+        elif offset == DISABLE_HI:
+            self.disable = (self.disable & MASK32) | ((data & MASK32) << 32)
         elif offset == COMMAND:
             if data & 1:
                 self.sticky = 0
@@ -314,6 +321,10 @@ class Slice:
             return self.sticky & MASK32
         if offset == STICKY_HI:
             return self.sticky >> 32
+        if offset == DISABLE_LO:
+            return self.disable & MASK32
+        if offset == DISABLE_HI:
+            return self.disable >> 32
         if STEP <= offset < STEP + 64:
             return self.steps[(offset - STEP) >> 2]
         if LOAD_MAP <= offset < LOAD_MAP + 256:
@@ -323,6 +334,27 @@ class Slice:
         return 0
 
 
+# WRITES DURING A RUN
+
+# Request stage of the configuration bus that drives each slice pair: the
+# access reaches slices 0 and 1 one clock after the issue edge, and each
+# pair further east one clock later.
+def slice_arrival(issue_edge, number):
+    return issue_edge + 1 + number // 2
+
+
+# A disable write sampled at the slice at edge `arrival` applies to every
+# unload word sampled at the slice's port at that edge or later.
+def first_affected(arrival, sample_edges):
+    for index, edge in enumerate(sample_edges):
+        if edge >= arrival:
+            return index
+    return len(sample_edges)
+
+
+RUN_WRITES = (DISABLE_LO, DISABLE_HI)
+
+
 # RUN RESULTS
 
 class SliceResult:
@@ -443,9 +475,14 @@ class Engine:
             self.plan = None
         return True
 
-    def run(self, streams, unloads):
+    # A change is (address, data, first), where first[k] is the index of the
+    # first unload word of slice k that the write applies to.
+    def run(self, streams, unloads, changes=()):
         if self.state != "running" or self.plan is None:
             raise ValueError("run without an accepted start")
+        for address, _, first in changes:
+            if address & 0xFFC not in RUN_WRITES or len(first) != SLICES:
+                raise ValueError("no timing known for a write to %04x during a run" % address)
         result = RunResult(self.plan)
         shifts = len(result.shift_cycles)
         halt_shift = None
@@ -460,14 +497,18 @@ class Engine:
                 raise ValueError("slice %d has %d unload words for %d shifts" % (unit.number, len(words), shifts))
             first = True
             for index in range(shifts):
+                for address, data, first_word in changes:
+                    window = (address >> 12) & 0xF
+                    if first_word[unit.number] == index and window in (unit.number + 1, BROADCAST_WINDOW):
+                        unit.write(address & 0xFFC, data)
                 slice_result.loads.append(load_crossbar(decoded[LOAD][index], unit.load_map, self.reach))
                 slice_result.unloads.append(words[index])
                 logical = unload_crossbar(words[index], unit.unload_map, self.reach)
                 mask = decoded[MASK][index]
                 if unit.signature():
-                    unit.misr = misr_step(unit.misr, unit.poly, logical, mask)
+                    unit.misr = misr_step(unit.misr, unit.poly, logical, mask, unit.disable)
                     continue
-                fail = fail_vector(logical, decoded[EXPECTED][index], mask)
+                fail = fail_vector(logical, decoded[EXPECTED][index], mask, unit.disable)
                 if not fail:
                     continue
                 unit.sticky |= fail
diff --git a/model/test_model.py b/model/test_model.py
index 04769cd..19efadf 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -98,6 +98,15 @@ class Datapath(unittest.TestCase):
     def test_fail_vector(self):
         self.assertEqual(model.fail_vector(0xFF, 0x0F, 0x30), 0xC0)
 
+    def test_disable(self):
+        # chain 7 fails, 6 is masked, 5 disabled, 4 both
+        self.assertEqual(model.fail_vector(0xF0, 0x00, 0x50, 0x30), 0x80)
+        self.assertEqual(model.fail_vector(ONES, 0, 0, ONES), 0)
+        self.assertEqual(model.misr_step(0x80000001, 0x04C11DB7, 0x0000000F000000F0, 0, 0x0000000F00000000),
+                         0x04C11D45)
+        self.assertEqual(model.misr_step(0x80000001, 0x04C11DB7, 0x0000000F000000F0, 0x0000000300000000,
+                                         0x0000000C00000000), 0x04C11D45)
+
     def test_misr(self):
         self.assertEqual(model.misr_step(0x80000001, 0x04C11DB7, 0x0000000F000000F0, 0), 0x04C11D4A)
         self.assertEqual(model.misr_step(0x80000001, 0x04C11DB7, 0x0000000F000000F0, 0x0000000F00000000),
@@ -118,6 +127,27 @@ class Engine(unittest.TestCase):
         self.assertEqual(engine.read(0xF018), 0xFFFFFFFF)
         self.assertEqual(engine.read(0x9000), 0)
 
+    def test_disable_registers(self):
+        engine = model.Engine()
+        self.assertEqual(engine.read(0x1028), 0)
+        self.assertEqual(engine.read(0x802C), 0)
+        engine.write(0xF028, 0x12345678)
+        engine.write(0x302C, 0x9ABCDEF0)
+        engine.write(0x402C, 0xFFFFFFFF, 0xE)
+        self.assertEqual(engine.read(0x8028), 0x12345678)
+        self.assertEqual(engine.read(0x402C), 0)
+        self.assertEqual(engine.read(0xF02C), 0x9ABCDEF0)
+        self.assertEqual(engine.slices[2].disable, 0x9ABCDEF012345678)
+        engine.reset_core()
+        self.assertEqual(engine.read(0xF028), 0)
+
+    def test_write_timing(self):
+        self.assertEqual([model.slice_arrival(100, number) for number in range(8)],
+                         [101, 101, 102, 102, 103, 103, 104, 104])
+        self.assertEqual(model.first_affected(103, [100, 101, 102, 103, 104]), 3)
+        self.assertEqual(model.first_affected(90, [100, 101]), 0)
+        self.assertEqual(model.first_affected(110, [100, 101]), 2)
+
     def test_strobes_and_broadcast(self):
         engine = model.Engine()
         engine.write(0xF008, 0xFFFFFFFF)
@@ -148,6 +178,40 @@ class Engine(unittest.TestCase):
         self.assertEqual(result.halt_limit, 2)
         self.assertEqual(engine.read(0x0008) & 0x3, 0x2)
 
+    def test_disabled_chain(self):
+        engine = model.Engine()
+        engine.write(0xF040, 0x00000002)
+        engine.write(0x102C, 0x80000000)
+        engine.write(0x1000, model.CTRL_HALT_ENABLE)
+        self.assertTrue(engine.start())
+        streams = [[[0x0000000000000002], [0x8000000000000002], [0x4000000000000002]]
+                   for _ in range(model.SLICES)]
+        unloads = [[ONES, ONES, ONES] for _ in range(model.SLICES)]
+        unloads[0] = [ONES ^ (1 << 63), ONES ^ (1 << 63), ONES ^ (1 << 63) ^ 1]
+        result = engine.run(streams, unloads)
+        self.assertEqual(result.slices[0].record_shifts, [2])
+        self.assertEqual(result.slices[0].sticky, 1)
+        self.assertEqual(result.halt_limit, 3)
+
+    def test_write_during_run(self):
+        engine = model.Engine()
+        engine.write(0xF040, 0x00000003)
+        engine.write(0xF028, 0x00000001)
+        self.assertTrue(engine.start())
+        streams = [[[0x0000000000000003], [0x4000000000000003], [0x4000000000000003]]
+                   for _ in range(model.SLICES)]
+        unloads = [[0x3] * 4 for _ in range(model.SLICES)]
+        first = [1, 1, 2, 2, 3, 3, 4, 4]
+        result = engine.run(streams, unloads, [(0xF028, 0x00000002, first)])
+        for number in range(model.SLICES):
+            fails = [model.record_fields(record)["fail"] for record in result.slices[number].records]
+            self.assertEqual(fails, [0x2] * first[number] + [0x1] * (4 - first[number]))
+            self.assertEqual(result.slices[number].sticky, 0x3 if first[number] < 4 else 0x2)
+        self.assertEqual(engine.read(0x1028), 0x2)
+        with self.assertRaises(ValueError):
+            engine.start()
+            engine.run(streams, unloads, [(0xF000, 0, first)])
+
 
 if __name__ == "__main__":
     unittest.main()
diff --git a/rtl/sce_compare.sv b/rtl/sce_compare.sv
index a97735c..0a164dc 100644
--- a/rtl/sce_compare.sv
+++ b/rtl/sce_compare.sv
@@ -13,6 +13,7 @@ module sce_compare (
   input  logic [63:0] unload,           // logical chain order
   input  logic [63:0] expected,
   input  logic [63:0] mask,
+  input  logic [63:0] chain_disable,
   input  logic [23:0] pattern,
   input  logic [31:0] cycle,
   output logic        compare_valid,
@@ -25,6 +26,7 @@ module sce_compare (
 );
   logic        compare_now;
   logic        compress_now;
+  logic [63:0] ignore;
   logic [63:0] fail_vector;
   logic [63:0] masked;
   logic [31:0] folded;
@@ -32,9 +34,10 @@ module sce_compare (
 
   assign compare_now = unload_valid && !flush && !signature;
   assign compress_now = unload_valid && !flush && signature;
-  assign fail_vector = (unload ^ expected) & ~mask;
+  assign ignore = mask | chain_disable;
+  assign fail_vector = (unload ^ expected) & ~ignore;
 
-  assign masked = unload & ~mask;
+  assign masked = unload & ~ignore;
   assign folded = masked[31:0] ^ masked[63:32];
   assign misr_next = {misr[30:0], 1'b0} ^ (misr[31] ? misr_poly : 32'd0) ^ folded;
 
diff --git a/rtl/sce_slice.sv b/rtl/sce_slice.sv
index d6eaaf2..8402d2f 100644
--- a/rtl/sce_slice.sv
+++ b/rtl/sce_slice.sv
@@ -56,6 +56,7 @@ module sce_slice #(parameter int XBAR_REACH = 32) (
   logic [383:0] unload_map;
   logic         clear_sticky;
   logic         load_seed;
+  logic [63:0]  chain_disable;
   logic [31:0]  misr;
   logic [63:0]  sticky;
 
@@ -86,6 +87,7 @@ module sce_slice #(parameter int XBAR_REACH = 32) (
     .unload_map        (unload_map),
     .clear_sticky      (clear_sticky),
     .load_seed         (load_seed),
+    .chain_disable     (chain_disable),
     .status_idle       (ctl_idle),
     .status_busy       (ctl_busy),
     .status_halt       (ctl_halt_req),
@@ -315,6 +317,7 @@ module sce_slice #(parameter int XBAR_REACH = 32) (
     .unload        (chain),
     .expected      (align_expected),
     .mask          (align_mask),
+    .chain_disable (chain_disable),
     .pattern       (align_pattern),
     .cycle         (align_cycle),
     .compare_valid (compare_valid),
diff --git a/rtl/sce_slice_cfg.sv b/rtl/sce_slice_cfg.sv
index 5236695..7781946 100644
--- a/rtl/sce_slice_cfg.sv
+++ b/rtl/sce_slice_cfg.sv
@@ -21,6 +21,7 @@ module sce_slice_cfg #(parameter int XBAR_REACH = 64) (
   output logic [383:0] unload_map,
   output logic         clear_sticky,
   output logic         load_seed,
+  output logic [63:0]  chain_disable,
   input  logic         status_idle,
   input  logic         status_busy,
   input  logic         status_halt,
@@ -216,6 +217,31 @@ module sce_slice_cfg #(parameter int XBAR_REACH = 64) (
     assign unload_map[6*c +: 6] = 6'(~unload_inverted);
   end
 
+  // COMPARE DISABLE
+  // These registers gate their own data and clocks, so that they add no load
+  // to the nets of the step and map registers.
+  logic [31:0] disable_data;
+
+  assign disable_data = access_data & {32{!reset}};
+
+  for (genvar h = 0; h < 2; h++) begin : g_disable
+    logic        disable_clk;
+    logic [31:0] disable_inverted;
+
+    sce_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (reset || (write_now && control_window && access_address[3:0] == 4'(10 + h))),
+      .test_enable (test_enable),
+      .gated_clk   (disable_clk)
+    );
+
+    always_ff @(posedge disable_clk) begin
+      disable_inverted <= ~disable_data;
+    end
+
+    assign chain_disable[32*h +: 32] = ~disable_inverted;
+  end
+
   // READ
   logic [31:0] control_value;
   logic [21:0] step_value;
@@ -234,6 +260,8 @@ module sce_slice_cfg #(parameter int XBAR_REACH = 64) (
       4'd6: control_value = misr;
       4'd8: control_value = sticky[31:0];
       4'd9: control_value = sticky[63:32];
+      4'd10: control_value = chain_disable[31:0];
+      4'd11: control_value = chain_disable[63:32];
       default: control_value = 32'd0;
     endcase
   end
diff --git a/tb/sce_top_tb.sv b/tb/sce_top_tb.sv
index b42356f..7a8378a 100644
--- a/tb/sce_top_tb.sv
+++ b/tb/sce_top_tb.sv
@@ -38,6 +38,8 @@ module sce_top_tb;
   localparam logic [11:0] SLICE_COMMAND = 12'h01C;
   localparam logic [11:0] SLICE_STICKY_LO = 12'h020;
   localparam logic [11:0] SLICE_STICKY_HI = 12'h024;
+  localparam logic [11:0] SLICE_DISABLE_LO = 12'h028;
+  localparam logic [11:0] SLICE_DISABLE_HI = 12'h02C;
   localparam logic [11:0] SLICE_STEP = 12'h040;
   localparam logic [11:0] SLICE_LOAD_MAP = 12'h100;
   localparam logic [11:0] SLICE_UNLOAD_MAP = 12'h200;
@@ -257,6 +259,9 @@ module sce_top_tb;
   bit record_capture;
   int captured_count [8];
   logic [127:0] captured_record [8][RECORD_DEPTH];
+  logic [127:0] after_record [8][RECORD_DEPTH];
+  int after_shift [8][RECORD_DEPTH];
+  int after_count [8];
 
   // APB STATE
   int apb_asks;
@@ -1453,11 +1458,16 @@ module sce_top_tb;
   task automatic test_halt();
     halt_worst = 0;
     halt_states = 3'b000;
-    for (int index = 0; index <= 10; index++) begin
+    for (int index = 0; index <= 11; index++) begin
       light_checks = index > 0;
       halt_case($sformatf("halt_%0d", index), index == 9 ? 8 : 1);
     end
     light_checks = 1'b0;
+
+    // halt enabled, fails only on disabled chains or in a slice without halt
+    set_formatter(1, 8, 0);
+    run_file_case("disable_quiet", 1'b0);
+    if (halt_expected || run_halted) fail("case disable_quiet halted");
     flush_strip(1'b0);
     if (run_halted) fail("run_halted still high after the flush");
     if (halt_states != 3'b111) fail($sformatf("halt run met fails while shifting %0d, stalled %0d, in a capture step %0d", halt_states[0], halt_states[1], halt_states[2]));
@@ -1607,6 +1617,10 @@ module sce_top_tb;
     apb_read(broadcast_address(SLICE_STICKY_HI), data);
     if ((data & ~sticky[63:32]) != 32'd0) fail($sformatf("STICKY_HI of all slices %08x before the core reset, expected bits of %08x", data, sticky[63:32]));
     if (shifts_seen >= shift_total - 20) fail("reset_core: the run ended before the core reset");
+    for (int slice = 0; slice < 8; slice += 7) begin
+      apb_expect(slice_address(slice, SLICE_DISABLE_LO), written_value(slice, SLICE_DISABLE_LO, 32'd0), "DISABLE_LO before the core reset");
+      apb_expect(slice_address(slice, SLICE_DISABLE_HI), written_value(slice, SLICE_DISABLE_HI, 32'd0), "DISABLE_HI before the core reset");
+    end
     $display("reset_core: core reset at shift %0d of %0d", shifts_seen, shift_total);
     fault_at_release = 1'b1;
     @(posedge core_clk);
@@ -1644,6 +1658,8 @@ module sce_top_tb;
     apb_expect(broadcast_address(SLICE_STICKY_LO), 32'd0, "sticky after the core reset");
     apb_expect(broadcast_address(SLICE_STICKY_HI), 32'd0, "sticky after the core reset");
     apb_expect(broadcast_address(SLICE_CTRL), 32'd0, "CTRL after the core reset");
+    apb_expect(broadcast_address(SLICE_DISABLE_LO), 32'd0, "DISABLE_LO after the core reset");
+    apb_expect(broadcast_address(SLICE_DISABLE_HI), 32'd0, "DISABLE_HI after the core reset");
     apb_expect(slice_address(2, SLICE_LOOP), 32'd0, "LOOP written during the core reset");
     apb_expect(slice_address(5, SLICE_MISR_POLY), POLY_RESET, "MISR_POLY after the core reset");
     apb_expect(TOP_TEST_CYCLE, 32'd0, "TEST_CYCLE after the core reset");
@@ -1658,6 +1674,7 @@ module sce_top_tb;
     bit error;
     bit write_error;
     int written;
+    int reads;
     set_formatter(1, 8, 1);
     prepare_case("reset_apb", 1'b1);
     start_run(1'b0);
@@ -1708,9 +1725,30 @@ module sce_top_tb;
     apb_transfer(1'b0, slice_address(6, SLICE_MISR_SEED), 32'd0, 4'h0, data, error);
     if (error || (data != 32'hA5A5_0001 && data != misr_seed_of(6))) fail($sformatf("seed after an interrupted write: %08x", data));
     apb_write(slice_address(6, SLICE_MISR_SEED), misr_seed_of(6));
+
+    // APB reset between accesses, then a read of a disable in its first clock
+    @(negedge apb_clk);
+    apb_rst_n = 1'b0;
+    repeat (5) @(posedge apb_clk);
+    #2.0;
+    apb_rst_n = 1'b1;
+    apb_transfer(1'b0, slice_address(5, SLICE_DISABLE_HI), 32'd0, 4'h0, data, error);
+    if (error || data != written_value(5, SLICE_DISABLE_HI, 32'd0)) fail($sformatf("DISABLE_HI read first after the APB reset: apb_pslverr %0d data %08x, expected %08x", error, data, written_value(5, SLICE_DISABLE_HI, 32'd0)));
+    apb_expect(broadcast_address(SLICE_DISABLE_LO), disable_or(SLICE_DISABLE_LO), "DISABLE_LO of all slices after the APB resets");
     if (!run_busy && shifts_seen == 0) fail("reset_apb: run stopped by the APB reset");
     finish_case();
 
+    // APB reset at idle, then a write of a disable in its first clock
+    @(negedge apb_clk);
+    apb_rst_n = 1'b0;
+    repeat (5) @(posedge apb_clk);
+    #2.0;
+    apb_rst_n = 1'b1;
+    apb_transfer(1'b1, slice_address(1, SLICE_DISABLE_LO), 32'h3C3C_5A5A, 4'hF, data, error);
+    if (error) fail("DISABLE_LO write first after the APB reset ended with apb_pslverr");
+    apb_expect(slice_address(1, SLICE_DISABLE_LO), 32'h3C3C_5A5A, "DISABLE_LO written first after the APB reset");
+    apb_expect(slice_address(1, SLICE_DISABLE_HI), written_value(1, SLICE_DISABLE_HI, 32'd0), "DISABLE_HI after the APB reset at idle");
+
     // writes meeting a short core reset at several phases
     send_enable = 1'b0;
     for (int phase = 0; phase < 6; phase++) begin
@@ -1759,6 +1797,29 @@ module sce_top_tb;
       if (!write_error) written++;
     end
     $display("reset_apb: %0d of 3 writes right after a core reset were performed", written);
+
+    // disable access in the first APB clock after a core reset, at ten
+    // phases of the release
+    reads = 0;
+    written = 0;
+    for (int round = 0; round < 10; round++) begin
+      apb_write(slice_address(7, SLICE_DISABLE_LO), 32'hC3A5_0000 + round);
+      apb_expect(slice_address(7, SLICE_DISABLE_LO), 32'hC3A5_0000 + round, "DISABLE_LO before the core reset");
+      core_reset_pulse(6 + round);
+      apb_transfer(1'b0, slice_address(7, SLICE_DISABLE_LO), 32'd0, 4'h0, data, error);
+      if (data != 32'd0) fail($sformatf("round %0d: DISABLE_LO read first after the core reset gave %08x, apb_pslverr %0d", round, data, error));
+      if (!error) reads++;
+      core_reset_pulse(6 + round);
+      apb_transfer(1'b1, slice_address(0, SLICE_DISABLE_HI), 32'h0F00_0001 << round, 4'hF, data, write_error);
+      wait_core(40);
+      apb_transfer(1'b0, slice_address(0, SLICE_DISABLE_HI), 32'd0, 4'h0, data, error);
+      if (error) fail("read after the core reset ended with apb_pslverr");
+      if (write_error && data != 32'd0) fail($sformatf("round %0d: DISABLE_HI write after the core reset ended with apb_pslverr but took effect: %08x", round, data));
+      if (!write_error && data != 32'h0F00_0001 << round) fail($sformatf("round %0d: DISABLE_HI write after the core reset ended without error but reads %08x", round, data));
+      if (!write_error) written++;
+    end
+    $display("reset_apb: %0d of 10 disable reads and %0d of 10 disable writes right after a core reset were performed", reads, written);
+    if (reads == 0 || written == 0) fail("reset_apb: no disable access right after a core reset was performed");
     wait_link(1'b1, 400, "after the core resets");
     wait_full_credits("after the core resets");
     apb_expect(TOP_STATUS, 32'h1C, "STATUS after the core resets");
@@ -1773,6 +1834,23 @@ module sce_top_tb;
     return value;
   endfunction
 
+  function automatic logic [31:0] disable_or(input logic [11:0] offset);
+    logic [31:0] value;
+    value = 32'd0;
+    for (int slice = 0; slice < 8; slice++) value = value | written_value(slice, offset, 32'd0);
+    return value;
+  endfunction
+
+  // Value that the case's writes leave in a slice register.
+  function automatic logic [31:0] written_value(input int slice, input logic [11:0] offset, input logic [31:0] reset_value);
+    logic [31:0] value;
+    value = reset_value;
+    for (int line = 0; line < register_writes; line++) begin
+      if ((int'(register_write[line][47:44]) == slice + 1 || register_write[line][47:44] == 4'hF) && register_write[line][43:32] == offset) value = register_write[line][31:0];
+    end
+    return value;
+  endfunction
+
   // Advance codes of a step table, expanded as the sequencer runs it.
   task automatic expand_steps(input logic [31:0] step [16], input int first, input int last, input int final_step, input int passes);
     int order [$];
@@ -2139,6 +2217,132 @@ module sce_top_tb;
     apb_expect(slice_address(target, SLICE_STICKY_HI), chain_bits[63:32], "live maps: STICKY_HI");
   endtask
 
+  // Records of the disable case with the write applied from unload word
+  // `first` of a slice: those of earlier shifts from the run with the old
+  // value, the rest from the run with the new one.
+  function automatic int splice_misses(input int slice, input int first);
+    int misses;
+    int index;
+    logic [127:0] expected;
+    misses = 0;
+    index = 0;
+    for (int line = 0; line < record_count[slice]; line++) begin
+      if (record_shift[slice][line] < first) begin
+        expected = record_word[slice][line];
+        expected[0] = index == 0;
+        if (index >= captured_count[slice] || captured_record[slice][index] != expected) misses++;
+        index++;
+      end
+    end
+    for (int line = 0; line < after_count[slice]; line++) begin
+      if (after_shift[slice][line] >= first) begin
+        expected = after_record[slice][line];
+        expected[0] = index == 0;
+        if (index >= captured_count[slice] || captured_record[slice][index] != expected) misses++;
+        index++;
+      end
+    end
+    if (index != captured_count[slice]) misses++;
+    return misses;
+  endfunction
+
+  // Disable write during a run. The case files hold the records of the run
+  // with the value before the write, those of disable_live_after the same
+  // run with the value after it. The write reaches slice k at edge
+  // issue + 1 + k/2 and applies to every unload word sampled at its port at
+  // that edge or later. The issue edge is the third or the fourth core edge
+  // after the setup edge, as the crossing lands, and one of the two must
+  // explain the records of all eight slices.
+  task automatic live_disable_run();
+    logic [15:0] address;
+    logic [31:0] value;
+    longint access_clock;
+    longint arrival;
+    int first [2][8];
+    int misses [2];
+    int chosen;
+    int shift;
+    int counts [8];
+
+    set_formatter(3, 3, 0);
+    light_checks = 1'b1;
+    load_case("disable_live_after");
+    if (register_writes != 1) fail($sformatf("case disable_live_after holds %0d writes, expected one", register_writes));
+    address = register_write[0][47:32];
+    value = register_write[0][31:0];
+    for (int slice = 0; slice < 8; slice++) begin
+      after_count[slice] = record_count[slice];
+      for (int index = 0; index < record_count[slice]; index++) begin
+        after_record[slice][index] = record_word[slice][index];
+        after_shift[slice][index] = record_shift[slice][index];
+      end
+    end
+
+    // The records are checked after the run, so the drain waits for none.
+    prepare_case("disable_live", 1'b1);
+    for (int slice = 0; slice < 8; slice++) begin
+      counts[slice] = record_count[slice];
+      record_count[slice] = 0;
+      captured_count[slice] = 0;
+      unload_driven[slice] = 0;
+    end
+    record_capture = 1'b1;
+    start_run(1'b0);
+    while (shifts_seen < shift_total / 2) begin
+      @(posedge core_clk);
+      if (clock - last_progress > PROGRESS_LIMIT) fail("live disable: stuck before the write");
+    end
+    apb_write(address, value);
+    access_clock = apb_setup_clock;
+    finish_case();
+    record_capture = 1'b0;
+    light_checks = 1'b0;
+    for (int slice = 0; slice < 8; slice++) record_count[slice] = counts[slice];
+
+    // first affected word of each slice for both landings
+    for (int landing = 0; landing < 2; landing++) begin
+      misses[landing] = 0;
+      for (int slice = 0; slice < 8; slice++) begin
+        arrival = access_clock + 3 + landing + 1 + slice / 2;
+        first[landing][slice] = shift_total;
+        for (int index = shift_total - 1; index >= 0; index--) begin
+          if (unload_clock[slice][index] + 1 >= arrival) first[landing][slice] = index;
+        end
+        misses[landing] += splice_misses(slice, first[landing][slice]);
+      end
+    end
+    chosen = misses[0] == 0 ? 0 : (misses[1] == 0 ? 1 : -1);
+    if (chosen < 0) begin
+      for (int slice = 0; slice < 8; slice++) begin
+        shift = -1;
+        for (int index = 0; index <= shift_total && shift < 0; index++) begin
+          if (splice_misses(slice, index) == 0) shift = index;
+        end
+        $display("live disable: slice %0d, %0d records, which fit the write from word %0d, predicted %0d or %0d",
+                 slice, captured_count[slice], shift, first[0][slice], first[1][slice]);
+      end
+      fail($sformatf("live disable: the records match neither landing of the write (%0d and %0d records differ)", misses[0], misses[1]));
+    end
+
+    // The check must tell each first word from its neighbours.
+    for (int slice = 0; slice < 8; slice++) begin
+      shift = first[chosen][slice];
+      if (shift == 0 || shift >= shift_total) fail($sformatf("live disable: slice %0d first met the new value at word %0d", slice, shift));
+      if (splice_misses(slice, shift - 1) == 0 || splice_misses(slice, shift + 1) == 0) fail($sformatf("live disable: the records of slice %0d do not fix the first word %0d", slice, shift));
+      if (unload_clock[slice][shift - 1] != unload_clock[slice][shift] - 1) fail($sformatf("live disable: slice %0d words %0d and %0d not in consecutive clocks", slice, shift - 1, shift));
+      $display("live disable: slice %0d from word %0d, sampled at edge %0d, %0d after the setup edge",
+               slice, shift, unload_clock[slice][shift] + 1, unload_clock[slice][shift] + 1 - access_clock);
+      apb_expect(slice_address(slice, SLICE_DISABLE_LO), value, "live disable: DISABLE_LO after the run");
+      apb_expect(slice_address(slice, SLICE_DISABLE_HI), written_value(slice, SLICE_DISABLE_HI, 32'd0), "live disable: DISABLE_HI after the run");
+    end
+    $display("live disable: the write was issued %0d clocks after its setup edge", 3 + chosen);
+
+    apb_write(broadcast_address(SLICE_DISABLE_LO), 32'd0);
+    apb_write(broadcast_address(SLICE_DISABLE_HI), 32'd0);
+    apb_expect(broadcast_address(SLICE_DISABLE_LO), 32'd0, "DISABLE_LO cleared");
+    apb_expect(broadcast_address(SLICE_DISABLE_HI), 32'd0, "DISABLE_HI cleared");
+  endtask
+
   task automatic test_maps();
     set_formatter(1, 8, 0);
 
@@ -2158,7 +2362,8 @@ module sce_top_tb;
     wait_full_credits("after the core reset");
     run_file_case("maps_reset", 1'b0);
 
-    // map writes during a run
+    // disable and map writes during a run
+    live_disable_run();
     live_map_run(2);
   endtask
 
@@ -2167,7 +2372,8 @@ module sce_top_tb;
     test_name = "workload";
     seed = 1;
     void'($value$plusargs("test=%s", test_name));
-    case_folder = "tests/cases";
+    // Release 1.1 is built as a patched copy, and its cases are made there.
+    case_folder = "build/eco/src/tests/cases";
     void'($value$plusargs("cases=%s", case_folder));
     void'($value$plusargs("seed=%d", seed));
     period_ns = 1.0;
