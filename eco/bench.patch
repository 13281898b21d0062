--- a/tb/gen_cases.py
+++ b/tb/gen_cases.py
@@ -12,6 +12,7 @@
 CHIPS = 8
 LANES = 5
 VOCABULARY = 1 << 17
+PADDING = model.PADDING
 
 F32_NAN = 0x7FC00000
 F32_INFINITY = 0x7F800000
@@ -21,32 +22,37 @@
 
 # CASES
 # Each case is one folder of tests/cases.  The chip index places the shard in a
-# group of eight, and vocabulary_top puts the group at the top of the 17-bit
-# vocabulary so that chip 7 owns its last columns.
+# group of eight.  With vocabulary_end the group's columns end just below that
+# column, at the top of the 17-bit vocabulary, so that chip 7 owns the last ones.
+# padding lists, for each block, the tokens whose label becomes PADDING once the
+# block's labels are drawn, so that nothing else of the block moves.
 CASES = {
     "workload":     dict(tokens=64, chip=3, seed=11),
-    "chip0":        dict(tokens=32, chip=0, seed=12),
-    "chip7":        dict(tokens=32, chip=7, seed=13, vocabulary_top=True),
-    "token_major":  dict(tokens=32, chip=2, seed=14, order="token"),
-    "groups":       dict(tokens=32, slices=2, groups=2, chip=5, seed=15),
+    "chip0":        dict(tokens=32, chip=0, seed=12, padding=[[0, 31]]),
+    "chip7":        dict(tokens=32, chip=7, seed=13, vocabulary_end=VOCABULARY),
+    "token_major":  dict(tokens=32, chip=2, seed=14, order="token", padding=[range(8, 14)]),
+    "groups":       dict(tokens=32, slices=2, groups=2, chip=5, seed=15, padding=[[3, 4, 5, 17, 18]]),
     "special":      dict(tokens=32, chip=1, seed=16, blocks=2,
                          special=[["zero-hidden", "cancel", "subnormal", "overflow", "nan-hidden"],
                                   ["inf-weight"]],
-                         peer_special=True, directed=True),
-    "backpressure": dict(tokens=32, groups=2, chip=6, seed=17, blocks=2),
-    "core_reset":   dict(tokens=32, slices=4, chip=4, seed=18, blocks=2),
+                         peer_special=True, directed=True, padding=[[11], [6, 7, 8, 31]]),
+    "backpressure": dict(tokens=32, groups=2, chip=6, seed=17, blocks=2, padding=[[1, 2, 16, 17], range(32)]),
+    "core_reset":   dict(tokens=32, slices=4, chip=4, seed=18, blocks=2,
+                         padding=[range(8), [0, *range(8, 12), 31]]),
     "both_resets":  dict(tokens=32, chip=2, seed=19, blocks=2),
     "crossing":     dict(tokens=32, chip=7, seed=20),
-    "large":        dict(tokens=256, chip=5, seed=21),
-    "partial":      dict(tokens=32, groups=2, last_lanes=3, chip=6, seed=22, blocks=2, partial=True),
+    "large":        dict(tokens=256, chip=5, seed=21,
+                         padding=[[*range(64, 68), *range(100, 109), *range(250, 256)]], near_padding=109),
+    "partial":      dict(tokens=32, groups=2, last_lanes=3, chip=7, seed=22, blocks=2, partial=True,
+                         vocabulary_end=VOCABULARY - 2),
 }
 
 
 # GROUP OF CHIPS
 
-def group_base(cfg, chip, vocabulary_top):
+def group_base(cfg, chip, vocabulary_end):
     span = CHIPS * cfg.shard_columns
-    start = VOCABULARY - span if vocabulary_top else 0
+    start = vocabulary_end - span if vocabulary_end else 0
     return start, start + chip * cfg.shard_columns
 
 
@@ -194,12 +200,34 @@
                 break
 
 
+# PADDING TOKENS
+
+def pad_labels(labels, tokens):
+    for token in tokens:
+        labels[token] = PADDING
+
+
+def near_padding_labels(cfg, labels, first):
+    # PADDING with one bit clear, for each of the 17 bits, on the tokens from
+    # first on whose labels lie outside the shard.  Those tokens' results stay
+    # as they were, and a padding detect that misses a bit makes them zero.
+    tokens = [token for token in range(first, cfg.tokens) if not cfg.label_in_shard(labels[token])][:17]
+    if len(tokens) < 17:
+        raise SystemExit(f"near padding: {len(tokens)} tokens from {first} on have labels outside the shard")
+    for bit, token in enumerate(tokens):
+        label = PADDING ^ (1 << bit)
+        if cfg.label_in_shard(label):
+            raise SystemExit(f"near padding: label {label:#x} falls in the shard")
+        labels[token] = label
+
+
 # PARTIAL LAST GROUP
 # Every real logit is -20, and the empty lanes of the last group have zero
 # weights, so that they would give logits of 0 and dominate the sum if they
-# were counted.  Labels name the empty lanes' columns (the next shard's first
-# ones), real columns of the shard and other shards in turn.  Every peer
-# holds the same shape of shard, so its partial is M = -20, S = C.
+# were counted.  Labels name the empty lanes' columns, real columns of the
+# shard and other shards in turn.  Every peer holds the same shape of shard, so
+# its partial is M = -20, S = C.  The shard is the group's last, and its empty
+# lanes are columns 131,070 and 131,071, so the second one's label is PADDING.
 
 def empty_columns(cfg):
     first = (cfg.groups - 1) * cfg.lanes
@@ -292,11 +320,11 @@
 # CASE WRITER
 
 def make_case(name, out, tokens, chip, seed, slices=1, groups=1, lanes=LANES, blocks=1, order="peer",
-              vocabulary_top=False, special=None, peer_special=False, directed=False, logit_scale=4.0,
-              last_lanes=None, partial=False):
+              vocabulary_end=None, special=None, peer_special=False, directed=False, logit_scale=4.0,
+              last_lanes=None, partial=False, padding=(), near_padding=None):
     rng = random.Random(seed)
     probe = model.Config(tokens, slices, groups, lanes, 0, last_lanes)
-    start, shard_base = group_base(probe, chip, vocabulary_top)
+    start, shard_base = group_base(probe, chip, vocabulary_end)
     cfg = model.Config(tokens, slices, groups, lanes, shard_base, last_lanes).check()
     weights = model.random_weights(cfg, rng, logit_scale)
     files = model.CaseFiles()
@@ -315,6 +343,10 @@
             partial_labels(cfg, labels)
         elif partial:
             noisy_empty_lanes(cfg, block_weights, labels, rng)
+        if block < len(padding):
+            pad_labels(labels, padding[block])
+        if near_padding is not None and block == 0:
+            near_padding_labels(cfg, labels, near_padding)
 
         logits = model.all_logits(cfg, hidden, block_weights)
         rows = model.forward_pass(cfg, hidden, labels, block_weights, logits)
@@ -333,7 +365,8 @@
         results = (logits, rows, arrivals, lse, beats, losses)
         counts = model.add_block(files, cfg, hidden, labels, block_weights, results)
         in_shard = sum(cfg.label_in_shard(label) for label in labels)
-        print(f"{name}: block {block}, {in_shard} of {tokens} labels in the shard")
+        padded = labels.count(PADDING)
+        print(f"{name}: block {block}, {in_shard} of {tokens} labels in the shard, {padded} padding")
         if partial and block == 0:
             print(f"{name}: flat block, LSE {arith.f32_to_float(lse[0])}, losses "
                   f"{sorted(set(arith.f32_to_float(loss) for loss in losses))}")
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -195,6 +195,7 @@
     run_block(1);
     check_realignment(0);
     check_realignment(1);
+    check_gradient_cut(1, 9);
   endtask
 
   // SOURCES RUNNING ON THROUGH A CORE RESET
@@ -241,6 +242,30 @@
     finish_gradient(1);
   endtask
 
+  // GRADIENT PASS CUT AT A PADDING TOKEN
+  // The reset falls once the first beat of a padding token is out, while the
+  // rest of it and the padding tokens behind it are still in the gradient unit.
+  // The block is then computed again from its forward pass.
+  task automatic check_gradient_cut(input int block, input int token);
+    int beats_per_token = (lanes + 3) / 4 + 1;
+    logic [80:0] beat = u_hidden.memory[block * hidden_per_pass + token / 4 * 1024 + token % 4];
+    if (groups != 1 || beat[80:64] !== 17'h1ffff)
+      fail($sformatf("gradient cut: the case needs 1 group and a padding label on token %0d of block %0d",
+                     token, block));
+    start_forward(block);
+    finish_forward(block);
+    swap_banks();
+    start_exchange(block);
+    finish_exchange(block);
+    start_gradient(block);
+    while (u_sink.position <= token * beats_per_token)
+      @(negedge clk);
+    core_reset(0, $sformatf("mid-gradient, padding token %0d of block %0d out", token, block));
+    check_defaults("first access after the mid-gradient reset");
+    configure();
+    run_block(block);
+  endtask
+
   task automatic queue_late_fills(input logic [3:0] cut_number, input logic [3:0] next_number);
     u_weight.push(3 * fill_words, fill_words, 1, cut_number);
     for (int fill = 0; fill < slices; fill++)
