--- a/model/xent_model.py
+++ b/model/xent_model.py
@@ -11,6 +11,7 @@
 ELEMENTS_PER_SLICE = 1024
 WORDS_PER_SLICE = 256
 PEERS = 7
+PADDING = 0x1FFFF           # label of a padding token, which names no column
 
 
 # CONFIGURATION
@@ -179,10 +180,12 @@
         last_group = group == cfg.groups - 1
         lanes = cfg.lanes_in(group)
         for token in range(cfg.tokens):
+            padding = labels[token] == PADDING
             gradients = []
-            for logit in logits[group][token][:lanes]:
+            for lane, logit in enumerate(logits[group][token][:lanes]):
                 probability = arith.exp2_fp32(logit, lse[token])
-                gradients.append(arith.bf16_round_diff(probability, labels[token] == base + len(gradients)))
+                gradient = arith.bf16_round_diff(probability, labels[token] == base + lane)
+                gradients.append(0 if padding else gradient)
             gradients += [0] * (4 * cfg.gradient_beats_per_token - lanes)
             for beat in range(cfg.gradient_beats_per_token):
                 data = 0
@@ -191,9 +194,11 @@
                 beats.append((data, False))
 
             if last_group:
+                # A padding label in the shard's last column still gives the row its
+                # label logit, so the loss is cleared here and not in the statistics.
                 row = stats_rows[token]
                 loss = 0
-                if row.label_in_shard:
+                if row.label_in_shard and not padding:
                     loss = arith.fp32_add(lse[token], arith.fp32_negate(row.label_logit))
                 losses.append(loss)
                 beats.append(((token << 32) | loss, token == cfg.tokens - 1))
--- a/model/test_xent_model.py
+++ b/model/test_xent_model.py
@@ -29,6 +29,7 @@
 F32_NAN = arith.F32_NAN
 BF16_NAN = arith.BF16_NAN
 PEERS = model.PEERS
+PADDING = model.PADDING
 
 worst = {}
 
@@ -165,6 +166,10 @@
     # softmax minus one-hot, loss
     gradients, losses = decode_gradients(cfg, result["beats"])
     for token in range(cfg.tokens):
+        if labels[token] == PADDING:
+            assert all(gradients[group, token] == [0] * len(gradients[group, token]) for group in range(cfg.groups))
+            assert losses[token] == 0, f"token {token}: padding but loss {losses[token]:#x}"
+            continue
         for group in range(cfg.groups):
             base = cfg.shard_base + group * cfg.lanes
             for lane in range(cfg.lanes_in(group)):
@@ -590,6 +595,143 @@
     assert [row.label_in_shard for row in result["rows"]] == [True, False, True, False]
 
 
+# PADDING TOKENS
+
+def all_gradients(cfg, gradients, token):
+    return [value for group in range(cfg.groups) for value in gradients[group, token]]
+
+
+def padded_blocks(cfg, seed, ordinary, padded):
+    """The block with the ordinary labels, and the same block with the padded tokens' labels set to PADDING."""
+    rng = random.Random(seed)
+    hidden = model.random_hidden(cfg, rng)
+    weights = model.random_weights(cfg, rng, 4.0)
+    peers = [random_logits(cfg, rng, 4.0) for _ in range(PEERS)]
+    labels = [PADDING if token in padded else label for token, label in enumerate(ordinary)]
+    before = run_block(cfg, None, hidden=hidden, weights=weights, labels=ordinary, peer_logits=peers)
+    after = run_block(cfg, None, hidden=hidden, weights=weights, labels=labels, peer_logits=peers)
+    return before, after
+
+
+def test_padding_tokens():
+    # The first and last tokens and a run of two, beside labels inside and outside the shard
+    cfg = Config(tokens=8, slices=1, groups=2, lanes=4, shard_base=100)
+    ordinary = [103, 5000, 100, 107, 104, 2, 106, 101]
+    padded = {0, 3, 4, 7}
+    before, after = padded_blocks(cfg, 41, ordinary, padded)
+
+    # forward pass and merge as before
+    assert [(r.maximum, r.sum) for r in after["rows"]] == [(r.maximum, r.sum) for r in before["rows"]]
+    assert after["lse"] == before["lse"]
+    assert after["partials"] == before["partials"]
+
+    gradients, losses = decode_gradients(cfg, after["beats"])
+    old_gradients, old_losses = decode_gradients(cfg, before["beats"])
+    for token in range(cfg.tokens):
+        if token in padded:
+            assert all_gradients(cfg, gradients, token) == [0] * 4 * cfg.groups, f"token {token}"
+            assert losses[token] == 0
+        else:
+            assert all_gradients(cfg, gradients, token) == all_gradients(cfg, old_gradients, token)
+            assert losses[token] == old_losses[token]
+    assert [last for _, last in after["beats"]] == [False] * (len(after["beats"]) - 1) + [True]
+    assert any(value >> 15 for token in (0, 3, 4, 7) for value in all_gradients(cfg, old_gradients, token)), \
+        "no padded token had a one-hot before"
+
+
+def test_padding_in_top_shard():
+    # Column 131,071 is the shard's last: the padding label falls on it
+    cfg = Config(tokens=4, slices=1, groups=2, lanes=5, shard_base=(1 << 17) - 10).check(hardware=False)
+    assert cfg.label_in_shard(PADDING)
+    labels = [PADDING, PADDING - 1, 7, PADDING]
+    result = run_block(cfg, random.Random(42), labels=labels)
+    rows, logits, lse = result["rows"], result["logits"], result["lse"]
+    gradients, losses = decode_gradients(cfg, result["beats"])
+
+    # The statistics still take the padding label's logit; only the gradient pass changes.
+    for token in (0, 3):
+        assert rows[token].label_in_shard and rows[token].label_logit == logits[1][token][4]
+        assert all_gradients(cfg, gradients, token) == [0] * 16
+        assert losses[token] == 0
+        assert arith.bf16_round_diff(arith.exp2_fp32(logits[1][token][4], lse[token]), True) >> 15 == 1
+
+    # ordinary tokens keep the gradient of column 131,071
+    for token in (1, 2):
+        expected = arith.bf16_round_diff(arith.exp2_fp32(logits[1][token][4], lse[token]), False)
+        assert gradients[1, token][4] == expected and expected != 0
+    assert bf16(gradients[1, 1][3]) < 0 and losses[1] != 0
+    assert losses[2] == 0 and all(bf16(value) >= 0 for value in all_gradients(cfg, gradients, 2))
+
+
+def test_padding_on_empty_lane():
+    # The last group holds 131,067 to 131,069; its empty lanes would be 131,070 and 131,071.
+    cfg = Config(tokens=4, slices=1, groups=2, lanes=5, shard_base=(1 << 17) - 10, last_lanes=3)
+    assert not cfg.label_in_shard(PADDING - 1) and not cfg.label_in_shard(PADDING)
+    labels = [PADDING - 1, PADDING, cfg.shard_base, PADDING]
+    result = run_block(cfg, random.Random(43), labels=labels)
+    rows = result["rows"]
+    gradients, losses = decode_gradients(cfg, result["beats"])
+    for token in (1, 3):
+        assert not rows[token].label_in_shard
+        assert all_gradients(cfg, gradients, token) == [0] * 16 and losses[token] == 0
+    assert not rows[0].label_in_shard and losses[0] == 0
+    assert all(value != 0 and value >> 15 == 0 for value in gradients[1, 0][:3] + gradients[0, 0][:5])
+    assert rows[2].label_in_shard and losses[2] != 0 and bf16(gradients[0, 2][0]) < 0
+
+
+def test_labels_next_to_padding():
+    # Each label with one bit of 0x1FFFF clear is an ordinary one; the lowest five are in the shard.
+    cfg = Config(tokens=20, slices=1, groups=4, lanes=5, shard_base=(1 << 17) - 20)
+    labels = [PADDING ^ (1 << bit) for bit in range(17)] + [PADDING] * 3
+    result = run_block(cfg, random.Random(44), labels=labels)
+    gradients, losses = decode_gradients(cfg, result["beats"])
+    for token, label in enumerate(labels):
+        values = all_gradients(cfg, gradients, token)
+        if label == PADDING:
+            assert values == [0] * len(values) and losses[token] == 0
+            continue
+        assert any(values), f"label {label:#x}: every gradient zero"
+        in_shard = cfg.label_in_shard(label)
+        assert in_shard == (token < 5)
+        assert (losses[token] != 0) == in_shard
+        assert sum(value >> 15 for value in values) == in_shard
+
+
+def test_padding_clears_nan():
+    cfg, hidden, weights, labels, peers = base_case()
+    labels = [PADDING, labels[1], PADDING, labels[3]]
+    poisoned = copy_rows(hidden)
+    poisoned[0][700] = 0x7FC0
+    result = run_block(cfg, None, hidden=poisoned, weights=weights, labels=labels, peer_logits=peers)
+    assert result["lse"][0] == F32_NAN and result["rows"][0].sum == F32_NAN
+    gradients, losses = decode_gradients(cfg, result["beats"])
+    assert all_gradients(cfg, gradients, 0) == [0] * 8 and losses[0] == 0
+
+    # an infinite weight makes every LSE NaN; the padding tokens still give zeros
+    poisoned = copy_rows(weights)
+    poisoned[5][1] = 0x7F80
+    result = run_block(cfg, None, hidden=hidden, weights=poisoned, labels=labels, peer_logits=peers)
+    gradients, losses = decode_gradients(cfg, result["beats"])
+    for token in range(cfg.tokens):
+        assert result["lse"][token] == F32_NAN
+        if labels[token] == PADDING:
+            assert all_gradients(cfg, gradients, token) == [0] * 8 and losses[token] == 0
+        else:
+            assert gradients[0, token] == [BF16_NAN] * 4
+
+
+def test_all_padding_block():
+    cfg = Config(tokens=8, slices=1, groups=2, lanes=5, shard_base=40)
+    result = run_block(cfg, random.Random(45), labels=[PADDING] * cfg.tokens)
+    per_token = cfg.gradient_beats_per_token
+    expected = [(0, False)] * (cfg.groups - 1) * cfg.tokens * per_token
+    for token in range(cfg.tokens):
+        expected += [(0, False)] * per_token + [(token << 32, token == cfg.tokens - 1)]
+    assert result["beats"] == expected
+    assert result["losses"] == [0] * cfg.tokens
+    assert all(row.sum != 0 for row in result["rows"])
+
+
 # RUNNER
 
 TESTS = [make_random_test(index, cfg) for index, cfg in enumerate(RANDOM_CONFIGS)] + [
@@ -613,6 +755,12 @@
     test_label_edges,
     test_partial_last_group,
     test_last_lanes_default,
+    test_padding_tokens,
+    test_padding_in_top_shard,
+    test_padding_on_empty_lane,
+    test_labels_next_to_padding,
+    test_padding_clears_nan,
+    test_all_padding_block,
 ]
 
 
