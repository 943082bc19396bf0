diff --git a/model/README.rst b/model/README.rst
index f83ca48..24f2ffe 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -39,20 +39,22 @@ every file in ``tests/cases``. Commit the files together with any change to the
 generator or the model. The self-check exits with 1 on any mismatch. It
 compares the FP operations with the host C library on ordinary operands, with
 hand-typed IEEE corner cases, with the SEC-DED code's single- and double-bit
-errors, and replays and regenerates the committed vectors. It compares the
-fused operations with ``math.fma`` only under Python 3.13 or newer and reports
-that part as skipped otherwise. ``--fault NAME`` breaks the model on purpose,
-and the run must then fail. Without ``--fault`` the self-check also applies
-every fault in turn and requires each to change at least one expected line of
-the vectors.
+errors, and with the flush-to-zero table in all four rounding modes with the
+reserved bit set and clear, and replays and regenerates the committed vectors.
+It compares the fused operations with ``math.fma`` only under Python 3.13 or
+newer and reports that part as skipped otherwise. ``--fault NAME`` breaks the
+model on purpose, and the run must then fail. Without ``--fault`` the
+self-check also applies every fault in turn and requires each to change at
+least one expected line of the vectors.
 
 Using the model in a testbench
 ------------------------------
 
 ``Unit.execute`` takes one ``Operation`` (thread, opcode, dst, src_a, src_b,
-src_c, tag, data) and returns its ``Completion``. Operations of one thread must
-be given in program order. Threads are independent, so their interleaving does
-not matter. Opcode ``0x3F`` stands for a load, with the load data in ``data``.
+src_c, tag, data, reserved) and returns its ``Completion``. Operations of one
+thread must be given in program order. Threads are independent, so their
+interleaving does not matter. Opcode ``0x3F`` stands for a load, with the load
+data in ``data``.
 
 .. list-table::
    :header-rows: 1
@@ -71,6 +73,12 @@ not matter. Opcode ``0x3F`` stands for a load, with the load data in ``data``.
      - issue to completion in cycles if the pick is not delayed (12 plus the
        extra read cycles), ``None`` for late completions
 
+``reserved`` is the operation's ``issue_reserved`` bit. ``Unit.execute`` passes
+it as the ``flush`` argument of the ``fp32`` functions of FADD to FNMADD, which
+then read a denormal operand as a zero of its sign and deliver a nonzero result
+that is tiny after rounding as a zero of its sign, with underflow and inexact.
+Every other operation ignores the bit.
+
 ``Unit.inject`` flips bits of one stored 39-bit word, which is what an armed
 injection does to the write that it marks. ``set_mode`` and ``clear_flags``
 follow writes to the ROUND and FLAGS registers. The counters ``corrected``,
@@ -81,8 +89,9 @@ Vector files
 ------------
 
 Lines that start with ``#`` are comments. The last comment gives each
-thread's accrued flags at the end of the file. Every other line holds nine
-hexadecimal fields.
+thread's accrued flags at the end of the file. Every other line holds nine or
+ten hexadecimal fields. A line without the tenth field has the reserved bit
+clear.
 
 .. list-table::
    :header-rows: 1
@@ -102,6 +111,8 @@ hexadecimal fields.
    * - ``EXP``
      - expected flags in bits 4:0 and error in bit 5 of the operation's
        completion (late for loads, FDIV and FSQRT)
+   * - ``RSV``
+     - ``issue_reserved``, 0 or 1, and 0 for a load
 
 Every result that an operation writes is stored before its register is
 written again, so comparing the store data checks every result. The files
diff --git a/model/fp32.py b/model/fp32.py
index 2cbbd7f..a857e57 100644
--- a/model/fp32.py
+++ b/model/fp32.py
@@ -46,6 +46,13 @@ def negative(bits):
     return bool(bits & SIGN)
 
 
+def flushed(bits, flush):
+    """A denormal operand read as a zero of its own sign when flushing."""
+    if flush and not bits & 0x7F800000:
+        return bits & SIGN
+    return bits
+
+
 def magnitude(bits):
     exponent = (bits >> 23) & 0xFF
     fraction = bits & 0x007FFFFF
@@ -91,7 +98,7 @@ def overflow(sign, rm):
     return result | (SIGN if sign else 0), OF | NX
 
 
-def round_pack(sign, mantissa, exponent, sticky, rm):
+def round_pack(sign, mantissa, exponent, sticky, rm, flush=False):
     """Round sign * (mantissa + sticky epsilon) * 2**exponent to FP32 bits and flags."""
     assert mantissa > 0
     sign_bit = SIGN if sign else 0
@@ -114,6 +121,8 @@ def round_pack(sign, mantissa, exponent, sticky, rm):
     # Tininess is judged on the unbounded result above, so a value that only
     # reaches 2**-126 after rounding is not tiny.
     tiny = quantum + 23 < -126
+    if flush and tiny:
+        return sign_bit, UF | NX
     kept, remainder = discard(mantissa, exponent, sticky, -149)
     if round_up(rm, sign, kept & 1, remainder):
         kept += 1
@@ -123,7 +132,8 @@ def round_pack(sign, mantissa, exponent, sticky, rm):
     return sign_bit | kept, flags
 
 
-def fused(a, b, c, rm, negate_product=False, negate_addend=False):
+def fused(a, b, c, rm, negate_product=False, negate_addend=False, flush=False):
+    a, b, c = (flushed(bits, flush) for bits in (a, b, c))
     product_sign = negative(a) ^ negative(b) ^ negate_product
     addend_sign = negative(c) ^ negate_addend
 
@@ -160,18 +170,19 @@ def fused(a, b, c, rm, negate_product=False, negate_addend=False):
     total += -addend if addend_sign else addend
     if total == 0:
         return SIGN if rm == RDN else 0, 0
-    return round_pack(total < 0, abs(total), exponent, False, rm)
+    return round_pack(total < 0, abs(total), exponent, False, rm, flush)
 
 
-def add(a, b, rm):
-    return fused(a, ONE, b, rm)
+def add(a, b, rm, flush=False):
+    return fused(a, ONE, b, rm, flush=flush)
 
 
-def subtract(a, b, rm):
-    return fused(a, ONE, b, rm, negate_addend=True)
+def subtract(a, b, rm, flush=False):
+    return fused(a, ONE, b, rm, negate_addend=True, flush=flush)
 
 
-def multiply(a, b, rm):
+def multiply(a, b, rm, flush=False):
+    a, b = flushed(a, flush), flushed(b, flush)
     sign = negative(a) ^ negative(b)
     sign_bit = SIGN if sign else 0
     invalid = NV if is_signalling(a) or is_signalling(b) else 0
@@ -185,23 +196,23 @@ def multiply(a, b, rm):
         return sign_bit, 0
     mantissa_a, exponent_a = magnitude(a)
     mantissa_b, exponent_b = magnitude(b)
-    return round_pack(sign, mantissa_a * mantissa_b, exponent_a + exponent_b, False, rm)
+    return round_pack(sign, mantissa_a * mantissa_b, exponent_a + exponent_b, False, rm, flush)
 
 
-def multiply_add(a, b, c, rm):
-    return fused(a, b, c, rm)
+def multiply_add(a, b, c, rm, flush=False):
+    return fused(a, b, c, rm, flush=flush)
 
 
-def multiply_subtract(a, b, c, rm):
-    return fused(a, b, c, rm, negate_addend=True)
+def multiply_subtract(a, b, c, rm, flush=False):
+    return fused(a, b, c, rm, negate_addend=True, flush=flush)
 
 
-def negate_multiply_subtract(a, b, c, rm):
-    return fused(a, b, c, rm, negate_product=True)
+def negate_multiply_subtract(a, b, c, rm, flush=False):
+    return fused(a, b, c, rm, negate_product=True, flush=flush)
 
 
-def negate_multiply_add(a, b, c, rm):
-    return fused(a, b, c, rm, negate_product=True, negate_addend=True)
+def negate_multiply_add(a, b, c, rm, flush=False):
+    return fused(a, b, c, rm, negate_product=True, negate_addend=True, flush=flush)
 
 
 def divide(a, b, rm):
diff --git a/model/generate.py b/model/generate.py
index 530af0b..f960598 100644
--- a/model/generate.py
+++ b/model/generate.py
@@ -202,6 +202,47 @@ FMA_PATTERNS = [random_triple, addition_triple, fma_triple, residual_triple, ove
                 zero_product_triple]
 
 
+# flush-to-zero lane patterns
+def denormal_triple(rng):
+    def value():
+        style = rng.random()
+        if style < 0.45:
+            return subnormal(rng)
+        if style < 0.6:
+            return rng.choice([0x00000001, 0x00000003, 0x00400000, 0x007FFFFF]) | sign(rng)
+        if style < 0.8:
+            return normal(rng, 1, 3)
+        if style < 0.9:
+            return rng.choice(QUIET_VALUES) | sign(rng)
+        return rng.choice(SPECIALS)
+    return value(), value(), value()
+
+
+def flushed_factor_triple(rng):
+    factor = subnormal(rng)
+    other = rng.choice([fp32.INFINITY, 0x7FC00000, 0x7FA00000, 0x3F800000, 0x4B000000,
+                        normal(rng, 100, 154)]) | sign(rng)
+    a, b = (factor, other) if rng.random() < 0.5 else (other, factor)
+    c = rng.choice([0x7FC00000, fp32.INFINITY, 0x00000000, 0x00800000, subnormal(rng),
+                    normal(rng, 1, 40)]) | sign(rng)
+    return a, b, c
+
+
+def near_minimum_difference_triple(rng):
+    """Differences of normal operands that land below 2**-126, exact or not."""
+    a = normal(rng, 1, 2)
+    b = (a + rng.randint(-3, 3)) & 0x7FFFFFFF | (a & fp32.SIGN) ^ fp32.SIGN
+    if rng.random() < 0.5:
+        b = rng.choice([0x00800000, 0x00800001, 0x00FFFFFF]) | (a & fp32.SIGN) ^ fp32.SIGN
+    return a, b, rng.choice([a, b, subnormal(rng), 0x80000000])
+
+
+FLUSH_PATTERNS = [denormal_triple, denormal_triple, flushed_factor_triple,
+                  near_minimum_difference_triple, subnormal_triple, tininess_triple,
+                  below_minimum_sum_triple, below_minimum_product_triple, underflow_triple,
+                  cancel_triple, special_triple, zero_product_triple]
+
+
 # divide and square root lane patterns
 def random_pair(rng):
     return operand(rng), operand(rng)
@@ -299,7 +340,7 @@ class ThreadProgram:
         self.unstored = set()
         self.tag = 0
 
-    def emit(self, opcode, dst=0, src_a=0, src_b=0, src_c=0, data=0):
+    def emit(self, opcode, dst=0, src_a=0, src_b=0, src_c=0, data=0, reserved=0):
         fields = [dst, src_a, src_b, src_c]
         if self.noise:
             used = [opcode in WRITES, opcode == MODE, False, False]
@@ -308,7 +349,7 @@ class ThreadProgram:
             fields = [field if keep else self.rng.randrange(32) for field, keep in zip(fields, used)]
             if opcode == MODE:
                 fields[1] |= self.rng.randrange(8) << 2
-        self.operations.append(Operation(self.thread, opcode, *fields, self.tag, data))
+        self.operations.append(Operation(self.thread, opcode, *fields, self.tag, data, reserved))
         self.tag = (self.tag + 1) & 0x3F
 
     def expose(self, register):
@@ -319,9 +360,9 @@ class ThreadProgram:
         self.expose(register)
         self.emit(LOAD, register, data=value)
 
-    def compute(self, opcode, dst, src_a=0, src_b=0, src_c=0):
+    def compute(self, opcode, dst, src_a=0, src_b=0, src_c=0, reserved=0):
         self.expose(dst)
-        self.emit(opcode, dst, src_a, src_b, src_c)
+        self.emit(opcode, dst, src_a, src_b, src_c, reserved=reserved)
         self.unstored.add(dst)
 
     def store(self, register):
@@ -357,7 +398,7 @@ def load_lanes(program, register, lane_values):
     program.load(register, join(lane_values))
 
 
-def fp_block(program, rng, patterns):
+def fp_block(program, rng, patterns, flushing=False):
     registers = rng.sample(range(32), 10)
     inputs, outputs = registers[:3], registers[3:]
     pattern = rng.choice(patterns)
@@ -368,7 +409,8 @@ def fp_block(program, rng, patterns):
     for position, register in enumerate(inputs):
         load_lanes(program, register, [triple[position] for triple in triples])
     for opcode, dst in zip(rng.sample(FMA_FAMILY, 7), outputs):
-        program.compute(opcode, dst, *inputs)
+        reserved = int(rng.random() < 0.5) if flushing else 0
+        program.compute(opcode, dst, *inputs, reserved=reserved)
         if rng.random() < 0.5:
             program.store(dst)
 
@@ -479,6 +521,17 @@ def build(name, rng):
             random_program(program, rng, 70)
         description = ["Mixed traffic on eight threads with every opcode, some reserved opcodes,",
                        "random unused fields and loads of special values."]
+    elif name.startswith("fp_flush_"):
+        rm = MODE_NAMES.index(name[9:])
+        programs = [ThreadProgram(thread, rng) for thread in range(THREADS)]
+        for program in programs:
+            program.mode(rm)
+            for _ in range(5):
+                fp_block(program, rng, FLUSH_PATTERNS, flushing=True)
+            program.finish()
+        description = [f"FADD, FSUB, FMUL and the fused operations in {name[9:].upper()}, with the reserved",
+                       "bit set on a random half of them to select flush-to-zero and",
+                       "denormals-as-zero. Operands are denormal, near 2**-126 or special values."]
     elif name.startswith("fp_"):
         rm = MODE_NAMES.index(name[3:])
         programs = [ThreadProgram(thread, rng) for thread in range(THREADS)]
@@ -514,7 +567,9 @@ def build(name, rng):
     return interleave(programs, rng), description
 
 
-CASES = ["random_mix", "fp_rne", "fp_rtz", "fp_rdn", "fp_rup", "divide_sqrt", "pixel_shuffle"]
+CASES = ["random_mix", "fp_rne", "fp_rtz", "fp_rdn", "fp_rup", "divide_sqrt", "pixel_shuffle",
+         "fp_flush_rne", "fp_flush_rtz", "fp_flush_rdn", "fp_flush_rup"]
+FLUSH_CASES = CASES[7:]
 
 
 def generate(name, seed, directory):
@@ -522,14 +577,20 @@ def generate(name, seed, directory):
     program, description = build(name, rng)
     model = Unit()
     completions = model.run(program)
-    header = [f"Generated by model/generate.py with seed {seed}. Do not edit.",
-              f"Regenerate with: python3 model/generate.py --seed {seed}",
+
+    # Name revision B0's generator in the files with the RSV field, which the base model cannot read
+    flushing = name in FLUSH_CASES
+    source = "model/generate.py of revision B0" if flushing else "model/generate.py"
+    command = "make eco-two-vectors" if flushing else f"python3 model/generate.py --seed {seed}"
+    fields = "T OP DST SA SB SC TAG DATA EXP RSV" if flushing else "T OP DST SA SB SC TAG DATA EXP"
+    header = [f"Generated by {source} with seed {seed}. Do not edit.",
+              f"Regenerate with: {command}",
               *description,
-              "Fields: T OP DST SA SB SC TAG DATA EXP"]
+              f"Fields: {fields}"]
     accrued = " ".join(f"{thread}:{flags:02x}" for thread, flags in enumerate(model.flags))
     footer = [f"Accrued flags of threads 0 to 7 at the end: {accrued}"]
     path = os.path.join(directory, name + ".vec")
-    vectors.write(path, header, program, completions, footer)
+    vectors.write(path, header, program, completions, footer, reserved_field=flushing)
     return path, len(program)
 
 
diff --git a/model/selfcheck.py b/model/selfcheck.py
index 2c5ca2f..fb10e52 100644
--- a/model/selfcheck.py
+++ b/model/selfcheck.py
@@ -214,6 +214,76 @@ PIXEL_CASES = [
 SHUFFLE_CASE = (0xAFAEADACABAAA9A8A7A6A5A4A3A2A1A0, 0xBFBEBDBCBBBAB9B8B7B6B5B4B3B2B1B0,
                 0x75655545352515057AFF100F30E11F00, 0xB5A5B5A5B5A5B5A5BABFB0AFB0A1BFA0)
 
+OPCODES = {
+    "add": unit.FADD, "sub": unit.FSUB, "mul": unit.FMUL,
+    "fmadd": unit.FMADD, "fmsub": unit.FMSUB, "fnmsub": unit.FNMSUB, "fnmadd": unit.FNMADD,
+    "div": unit.FDIV, "sqrt": unit.FSQRT,
+}
+
+
+def every(result, flags=0):
+    return [(result, flags)] * 4
+
+
+def but(expected, mode, result, flags):
+    changed = list(expected)
+    changed[mode] = (result, flags)
+    return changed
+
+
+def per_mode(rne, rtz, rdn, rup):
+    return [rne, rtz, rdn, rup]
+
+
+# Flush-to-zero table: operation, operands, then (result, flags) in modes 0 to 3 with the
+# reserved bit set and with it clear
+FLUSH_CASES = [
+    ("add", (0x00000003, 0x80000001), but(every(0x00000000), RDN, 0x80000000, 0), every(0x00000002)),
+    ("add", (0x3F800000, 0x00000001), every(0x3F800000), but(every(0x3F800000, NX), RUP, 0x3F800001, NX)),
+    ("sub", (0x00000003, 0x00000001), but(every(0x00000000), RDN, 0x80000000, 0), every(0x00000002)),
+    ("mul", (0x00000001, 0x7F800000), every(NAN, NV), every(0x7F800000)),
+    ("fmadd", (0x807FFFFF, 0x7F800000, 0x7FC00000), every(NAN, NV), every(NAN)),
+    ("mul", (0x00400000, 0x4B000000), every(0x00000000), every(0x0B800000)),
+    ("fmadd", (0x3F800000, 0x3F800000, 0x80000001), every(0x3F800000),
+     per_mode((0x3F800000, NX), (0x3F7FFFFF, NX), (0x3F7FFFFF, NX), (0x3F800000, NX))),
+    ("fmsub", (0x3F800000, 0x3F800000, 0x00000001), every(0x3F800000),
+     per_mode((0x3F800000, NX), (0x3F7FFFFF, NX), (0x3F7FFFFF, NX), (0x3F800000, NX))),
+    ("fnmadd", (0x00000001, 0x3F800000, 0x00000001), every(0x80000000), every(0x80000002)),
+    ("mul", (0x4B000000, 0x00400000), every(0x00000000), every(0x0B800000)),
+    ("mul", (0x7F800000, 0x00000001), every(NAN, NV), every(0x7F800000)),
+    ("fmadd", (0x7F000000, 0x00400000, 0x00000000), every(0x00000000), every(0x3F800000)),
+    ("add", (0x00000001, 0x3F800000), every(0x3F800000), but(every(0x3F800000, NX), RUP, 0x3F800001, NX)),
+    ("add", (0x80000003, 0x80000001), every(0x80000000), every(0x80000004)),
+    ("mul", (0x80000001, 0x3F800000), every(0x80000000), every(0x80000001)),
+    ("add", (0x7F800001, 0x00000001), every(NAN, NV), every(NAN, NV)),
+    ("add", (0x7F800000, 0x00000001), every(0x7F800000), every(0x7F800000)),
+    ("mul", (0x1C800000, 0x21800000), every(0x00000000, UF | NX), every(0x00080000)),
+    ("mul", (0x9C800000, 0x21800000), every(0x80000000, UF | NX), every(0x80080000)),
+    ("fnmsub", (0x1C800000, 0x21800000, 0x00000000), every(0x80000000, UF | NX), every(0x80080000)),
+    ("sub", (0x00800001, 0x00800000), every(0x00000000, UF | NX), every(0x00000001)),
+    ("mul", (0x1A800001, 0x1A800000), every(0x00000000, UF | NX),
+     but(every(0x00000002, UF | NX), RUP, 0x00000003, UF | NX)),
+    ("mul", (0x00800000, 0x3F7FFFFF), every(0x00000000, UF | NX),
+     per_mode((0x00800000, UF | NX), (0x007FFFFF, UF | NX), (0x007FFFFF, UF | NX), (0x00800000, UF | NX))),
+    ("fmadd", (0x19800000, 0x9A000000, 0x00800000),
+     per_mode((0x00800000, NX), (0x00000000, UF | NX), (0x00000000, UF | NX), (0x00800000, NX)),
+     per_mode((0x00800000, NX), (0x007FFFFF, UF | NX), (0x007FFFFF, UF | NX), (0x00800000, NX))),
+    ("fmadd", (0x19800000, 0x1A000000, 0x80800000),
+     per_mode((0x80800000, NX), (0x80000000, UF | NX), (0x80800000, NX), (0x80000000, UF | NX)),
+     per_mode((0x80800000, NX), (0x807FFFFF, UF | NX), (0x80800000, NX), (0x807FFFFF, UF | NX))),
+    ("mul", (0x20000000, 0x20000000), every(0x00800000), every(0x00800000)),
+    ("fmadd", (0x0D800000, 0x30800000, 0x3F800000), but(every(0x3F800000, NX), RUP, 0x3F800001, NX),
+     but(every(0x3F800000, NX), RUP, 0x3F800001, NX)),
+    ("sub", (0x3F800000, 0x3F800000), but(every(0x00000000), RDN, 0x80000000, 0),
+     but(every(0x00000000), RDN, 0x80000000, 0)),
+    ("mul", (0x7F7FFFFF, 0x40000000),
+     per_mode((0x7F800000, OF | NX), (0x7F7FFFFF, OF | NX), (0x7F7FFFFF, OF | NX), (0x7F800000, OF | NX)),
+     per_mode((0x7F800000, OF | NX), (0x7F7FFFFF, OF | NX), (0x7F7FFFFF, OF | NX), (0x7F800000, OF | NX))),
+    ("div", (0x00800000, 0x40000000), every(0x00400000), every(0x00400000)),
+    ("sqrt", (0x00000001,), but(every(0x1A3504F3, NX), RUP, 0x1A3504F4, NX),
+     but(every(0x1A3504F3, NX), RUP, 0x1A3504F4, NX)),
+]
+
 # x86 MXCSR-style fenv constants of glibc
 FE_INVALID = 0x01
 FE_DIVBYZERO = 0x04
@@ -483,6 +553,53 @@ def check_unit(checker):
                    (True, 2, 1, (1, 10, 0x2)))
 
 
+def run_in_unit(opcode, operands, rm, reserved):
+    """Run one operation with its case in every lane and give the stored result and flags."""
+    program = [Operation(0, unit.MODE, 0, rm)]
+    for register, value in enumerate(operands, 1):
+        program.append(Operation(0, unit.LOAD, register, data=unit.join([value] * 4)))
+    program.append(Operation(0, opcode, 8, 1, 2, 3, reserved=reserved))
+    program.append(Operation(0, unit.STORE, 0, 8))
+    results = Unit().run(program)
+    return results[-1].data, results[-2].flags
+
+
+def check_flush(checker):
+    """Check the flush-to-zero table through the unit, with the reserved bit set and clear."""
+    for name, operands, set_results, clear_results in FLUSH_CASES:
+        for reserved, expected in ((1, set_results), (0, clear_results)):
+            for rm in (RNE, RTZ, RDN, RUP):
+                data, flags = run_in_unit(OPCODES[name], operands, rm, reserved)
+                result, wanted_flags = expected[rm]
+                label = f"{name} rm{rm} bit {reserved} " + " ".join(f"{x:08x}" for x in operands)
+                checker.expect(label, (f"{data:032x}", f"{flags:02x}"),
+                               (f"{unit.join([result] * 4):032x}", f"{wanted_flags:02x}"))
+
+    # bit per operation, and ignored outside the multiply-add
+    model = Unit()
+    for thread in range(unit.THREADS):
+        model.execute(Operation(thread, unit.LOAD, 1, data=unit.join([0x1C800000] * 4)))
+        model.execute(Operation(thread, unit.LOAD, 2, data=unit.join([0x21800000] * 4)))
+    for thread in range(unit.THREADS):
+        model.execute(Operation(thread, unit.FMUL, 3, 1, 2, reserved=1 - thread % 2))
+    checker.expect("bit of each thread", [model.register(t, 3) for t in range(unit.THREADS)],
+                   [unit.join([0x00000000 if t % 2 == 0 else 0x00080000] * 4) for t in range(unit.THREADS)])
+    checker.expect("accrued flags of each thread", model.flags, [UF | NX, 0] * 4)
+    denormals = unit.join([0x00000001, 0x807FFFFF, 0x00400000, 0x80000003])
+    selector = 0x1F1E1D1C1B1A19180706050403020100
+    for opcode, sources in ((unit.STORE, (1,)), (unit.SHUF, (1, 2, 3)), (0x20, (1, 2)), (0x2F, (1, 2))):
+        outcomes = []
+        for reserved in (0, 1):
+            model = Unit()
+            model.write(0, 1, denormals)
+            model.write(0, 2, denormals ^ fp32.SIGN)
+            model.write(0, 3, selector)
+            done = model.execute(Operation(0, opcode, 4, *sources, reserved=reserved))
+            outcomes.append((done.data, done.flags, model.register(0, 4)))
+        checker.expect(f"{unit.NAMES[opcode]} ignores the bit", outcomes[1], outcomes[0])
+    return f"{len(FLUSH_CASES)} cases in four modes, bit set and clear"
+
+
 def check_exposure(checker, name, program):
     """Every computed result must be stored before it is overwritten or the thread ends."""
     pending = [dict() for _ in range(unit.THREADS)]
@@ -559,7 +676,8 @@ def wrap_results(change):
     undos = []
     for name in FP_NAMES:
         original = getattr(fp32, name)
-        undos.append(swap(fp32, name, lambda *args, original=original: change(args, *original(*args))))
+        undos.append(swap(fp32, name, lambda *args, original=original, **options:
+                          change(args, *original(*args, **options))))
 
     def undo():
         for step in reversed(undos):
@@ -571,7 +689,8 @@ def wrap_inputs(change):
     undos = []
     for name in FP_NAMES:
         original = getattr(fp32, name)
-        undos.append(swap(fp32, name, lambda *args, original=original: original(*change(args))))
+        undos.append(swap(fp32, name, lambda *args, original=original, **options:
+                          original(*change(args), **options)))
 
     def undo():
         for step in reversed(undos):
@@ -597,8 +716,8 @@ def fault_ties_away():
 def fault_tininess():
     original = fp32.round_pack
 
-    def early(sign, mantissa, exponent, sticky, rm):
-        result, flags = original(sign, mantissa, exponent, sticky, rm)
+    def early(sign, mantissa, exponent, sticky, rm, flush=False):
+        result, flags = original(sign, mantissa, exponent, sticky, rm, flush)
         if flags & NX and exponent + mantissa.bit_length() - 1 < -126:
             flags |= UF
         return result, flags
@@ -608,8 +727,8 @@ def fault_tininess():
 def fault_exact_underflow():
     original = fp32.round_pack
 
-    def exact(sign, mantissa, exponent, sticky, rm):
-        result, flags = original(sign, mantissa, exponent, sticky, rm)
+    def exact(sign, mantissa, exponent, sticky, rm, flush=False):
+        result, flags = original(sign, mantissa, exponent, sticky, rm, flush)
         if is_subnormal(result):
             flags |= UF
         return result, flags
@@ -618,8 +737,8 @@ def fault_exact_underflow():
 
 def fault_sticky():
     original = fp32.round_pack
-    return swap(fp32, "round_pack", lambda sign, mantissa, exponent, sticky, rm:
-                original(sign, mantissa, exponent, False, rm))
+    return swap(fp32, "round_pack", lambda sign, mantissa, exponent, sticky, rm, flush=False:
+                original(sign, mantissa, exponent, False, rm, flush))
 
 
 def fault_overflow():
@@ -651,24 +770,24 @@ def fault_not_fused():
     original = fp32.fused
     multiply = fp32.multiply
 
-    def separate(a, b, c, rm, negate_product=False, negate_addend=False):
+    def separate(a, b, c, rm, negate_product=False, negate_addend=False, flush=False):
         if b == fp32.ONE:
-            return original(a, b, c, rm, negate_product, negate_addend)
-        product, product_flags = multiply(a, b, rm)
-        result, flags = original(product, fp32.ONE, c, rm, negate_product, negate_addend)
+            return original(a, b, c, rm, negate_product, negate_addend, flush)
+        product, product_flags = multiply(a, b, rm, flush)
+        result, flags = original(product, fp32.ONE, c, rm, negate_product, negate_addend, flush)
         return result, flags | product_flags
     return swap(fp32, "fused", separate)
 
 
 def fault_multiply_zero_sign():
-    return swap(fp32, "multiply", lambda a, b, rm: fp32.fused(a, b, fp32.SIGN, rm))
+    return swap(fp32, "multiply", lambda a, b, rm, flush=False: fp32.fused(a, b, fp32.SIGN, rm, flush=flush))
 
 
 def fault_invalid_nan_addend():
     original = fp32.fused
 
-    def quiet(a, b, c, rm, negate_product=False, negate_addend=False):
-        result, flags = original(a, b, c, rm, negate_product, negate_addend)
+    def quiet(a, b, c, rm, negate_product=False, negate_addend=False, flush=False):
+        result, flags = original(a, b, c, rm, negate_product, negate_addend, flush)
         if fp32.is_nan(c) and not fp32.is_signalling(c) and not (fp32.is_signalling(a) or fp32.is_signalling(b)):
             flags &= ~NV
         return result, flags
@@ -678,8 +797,8 @@ def fault_invalid_nan_addend():
 def fault_zero_sign():
     original = fp32.fused
 
-    def positive(a, b, c, rm, negate_product=False, negate_addend=False):
-        result, flags = original(a, b, c, rm, negate_product, negate_addend)
+    def positive(a, b, c, rm, negate_product=False, negate_addend=False, flush=False):
+        result, flags = original(a, b, c, rm, negate_product, negate_addend, flush)
         return (0, flags) if result == fp32.SIGN and flags == 0 and rm == RDN else (result, flags)
     return swap(fp32, "fused", positive)
 
@@ -719,7 +838,8 @@ def fault_negate_swap():
 
 
 def fault_subtract_reversed():
-    return swap_entry(unit.FP_OPERATIONS, unit.FSUB, lambda a, b, rm: fp32.subtract(b, a, rm))
+    return swap_entry(unit.FP_OPERATIONS, unit.FSUB,
+                      lambda a, b, rm, flush=False: fp32.subtract(b, a, rm, flush))
 
 
 def fault_saturate_unsigned():
@@ -738,7 +858,7 @@ def fault_shuffle_selector():
 def fault_far_addend():
     original = fp32.fused
 
-    def dropped(a, b, c, rm, negate_product=False, negate_addend=False):
+    def dropped(a, b, c, rm, negate_product=False, negate_addend=False, flush=False):
         finite = not any(fp32.is_nan(x) or fp32.is_infinity(x) or fp32.is_zero(x) for x in (a, b, c))
         if finite and b != fp32.ONE:
             mantissa_a, exponent_a = fp32.magnitude(a)
@@ -748,7 +868,7 @@ def fault_far_addend():
             addend_top = exponent_c + mantissa_c.bit_length()
             if addend_top - product_top > 50:
                 return c ^ (fp32.SIGN if negate_addend else 0), 0
-        return original(a, b, c, rm, negate_product, negate_addend)
+        return original(a, b, c, rm, negate_product, negate_addend, flush)
     return swap(fp32, "fused", dropped)
 
 
@@ -761,6 +881,41 @@ def fault_minimum_unsigned():
     return swap_entry(pixel.OPERATIONS, 0x2D, pixel.elementwise(min, 16))
 
 
+def fault_flush_ignored():
+    undos = []
+    for name in FP_NAMES[:7]:
+        original = getattr(fp32, name)
+        undos.append(swap(fp32, name, lambda *args, original=original, flush=False: original(*args)))
+
+    def undo():
+        for step in reversed(undos):
+            step()
+    return undo
+
+
+def fault_flush_before_rounding():
+    original = fp32.round_pack
+
+    def early(sign, mantissa, exponent, sticky, rm, flush=False):
+        if flush and exponent + mantissa.bit_length() - 1 < -126:
+            return fp32.SIGN if sign else 0, UF | NX
+        return original(sign, mantissa, exponent, sticky, rm, flush)
+    return swap(fp32, "round_pack", early)
+
+
+def fault_flush_operand_sign():
+    return swap(fp32, "flushed", lambda bits, flush: 0 if flush and not bits & 0x7F800000 else bits)
+
+
+def fault_flush_flags():
+    original = fp32.round_pack
+
+    def quiet(sign, mantissa, exponent, sticky, rm, flush=False):
+        result, flags = original(sign, mantissa, exponent, sticky, rm, flush)
+        return (result, NX) if flush and fp32.is_zero(result) else (result, flags)
+    return swap(fp32, "round_pack", quiet)
+
+
 def fault_ecc():
     table = ecc.DATA_BIT_OF_SYNDROME
     first, second = list(table)[:2]
@@ -796,6 +951,10 @@ FAULTS = {
     "shuffle-order": fault_shuffle_order,
     "minimum-unsigned": fault_minimum_unsigned,
     "far-addend": fault_far_addend,
+    "flush-ignored": fault_flush_ignored,
+    "flush-before-rounding": fault_flush_before_rounding,
+    "flush-operand-sign": fault_flush_operand_sign,
+    "flush-flags": fault_flush_flags,
     "ecc": fault_ecc,
 }
 VECTOR_BLIND = {"ecc"}
@@ -840,6 +999,7 @@ def main():
     checker.section("pixel and shuffle cases", check_pixel)
     checker.section("SEC-DED code", check_ecc)
     checker.section("unit model", check_unit)
+    checker.section("flush-to-zero table of revision B0", check_flush)
     checker.section("vector files", check_vectors)
     if not arguments.fault:
         checker.section("vector files against model faults", check_vector_faults)
diff --git a/model/unit.py b/model/unit.py
index 9e520f8..a0306ca 100644
--- a/model/unit.py
+++ b/model/unit.py
@@ -48,6 +48,8 @@ FP_OPERATIONS = {
     FSQRT: fp32.square_root,
 }
 
+FLUSH_OPERATIONS = {FADD, FSUB, FMUL, FMADD, FMSUB, FNMSUB, FNMADD}
+
 SOURCE_COUNT = {STORE: 1, FSQRT: 1, FADD: 2, FSUB: 2, FMUL: 2, FDIV: 2, SHUF: 3,
                 FMADD: 3, FMSUB: 3, FNMSUB: 3, FNMADD: 3}
 SOURCE_COUNT.update({code: 2 for code in pixel.OPERATIONS})
@@ -66,6 +68,7 @@ class Operation:
     src_c: int = 0
     tag: int = 0
     data: int = 0
+    reserved: int = 0
 
 
 @dataclass(frozen=True)
@@ -176,9 +179,11 @@ class Unit:
             data = operands[0]
         elif opcode in FP_OPERATIONS:
             rm = self.modes[thread]
+            # Pass the reserved bit to the multiply-add alone, since the divider ignores it
+            options = {"flush": bool(operation.reserved)} if opcode in FLUSH_OPERATIONS else {}
             elements = []
             for lane_operands in zip(*(lanes(value) for value in operands)):
-                value, lane_flags = FP_OPERATIONS[opcode](*lane_operands, rm)
+                value, lane_flags = FP_OPERATIONS[opcode](*lane_operands, rm, **options)
                 elements.append(value)
                 flags |= lane_flags
             result = join(elements)
diff --git a/model/vectors.py b/model/vectors.py
index c3c0ff0..3f45546 100644
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -2,7 +2,7 @@
 
 from dataclasses import dataclass
 
-from .unit import STORE, Operation
+from .unit import LOAD, STORE, Operation
 
 
 @dataclass(frozen=True)
@@ -12,9 +12,9 @@ class Line:
     expected: int
 
 
-def format_line(operation, completion):
+def format_line(operation, completion, reserved_field=False):
     data = completion.data if operation.opcode == STORE else operation.data
-    fields = (
+    fields = [
         f"{operation.thread:x}",
         f"{operation.opcode:02x}",
         f"{operation.dst:02x}",
@@ -24,21 +24,28 @@ def format_line(operation, completion):
         f"{operation.tag:02x}",
         f"{data:032x}",
         f"{completion.expected:02x}",
-    )
+    ]
+    if reserved_field:
+        fields.append(f"{operation.reserved:x}")
     return " ".join(fields)
 
 
 def parse_line(text):
     fields = text.split()
-    if len(fields) != 9:
-        raise ValueError(f"expected nine fields: {text!r}")
-    thread, opcode, dst, src_a, src_b, src_c, tag, data, expected = (int(field, 16) for field in fields)
+    if len(fields) not in (9, 10):
+        raise ValueError(f"expected nine or ten fields: {text!r}")
+    thread, opcode, dst, src_a, src_b, src_c, tag, data, expected = (int(field, 16) for field in fields[:9])
     if thread > 7 or opcode > 0x3F or max(dst, src_a, src_b, src_c) > 0x1F or tag > 0x3F:
         raise ValueError(f"field out of range: {text!r}")
     if len(fields[7]) != 32 or len(fields[8]) != 2 or expected > 0x3F:
         raise ValueError(f"bad data or expectation field: {text!r}")
+
+    # A line without the RSV field has the bit clear, and the load port carries no such bit
+    reserved = int(fields[9], 16) if len(fields) == 10 else 0
+    if len(fields) == 10 and (len(fields[9]) != 1 or reserved > 1 or (opcode == LOAD and reserved)):
+        raise ValueError(f"bad reserved field: {text!r}")
     load_data = 0 if opcode == STORE else data
-    operation = Operation(thread, opcode, dst, src_a, src_b, src_c, tag, load_data)
+    operation = Operation(thread, opcode, dst, src_a, src_b, src_c, tag, load_data, reserved)
     return Line(operation, data, expected)
 
 
@@ -52,11 +59,11 @@ def read(path):
     return lines
 
 
-def write(path, header, program, completions, footer=()):
+def write(path, header, program, completions, footer=(), reserved_field=False):
     with open(path, "w", encoding="ascii", newline="\n") as stream:
         for text in header:
             stream.write(f"# {text}\n")
         for operation, completion in zip(program, completions):
-            stream.write(format_line(operation, completion) + "\n")
+            stream.write(format_line(operation, completion, reserved_field) + "\n")
         for text in footer:
             stream.write(f"# {text}\n")
