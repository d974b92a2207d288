diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -522,6 +522,167 @@
     assert not missed, f"{len(missed)} flips decoded without error, first {missed[:4]}"
 
 
+# CLEAR OF THE DROPPED-TRIGGER COUNT
+
+CLEAR_DROPPED = model.Command(clear_dropped=True)
+
+
+def test_block_id():
+    assert model.BLOCK_ID == 0x5A5E0003
+    assert model.BLOCK_ID >> 16 == 0x5A5E
+
+
+def test_command_write():
+    assert model.command_write(0x7) == model.Command(True, True, True)
+    assert model.command_write(0x4) == CLEAR_DROPPED
+    assert model.command_write(0x4, 0x1) == CLEAR_DROPPED
+    assert model.command_write(0x7, 0xE) == model.Command()
+    assert model.command_write(0xFFFFFFF8) == model.Command()
+    assert model.command_write(0x3) == model.Command(True, True, False)
+
+
+def running_with_pending(count=0):
+    triggers = model.Triggers()
+    assert triggers.step(pin=True) is True
+    triggers.step(pin=True)
+    for _ in range(count):
+        triggers.step(pin=True)
+    assert (triggers.running, triggers.pending, triggers.dropped) == (True, True, count)
+    return triggers
+
+
+def test_dropped_count():
+    triggers = running_with_pending()
+    triggers.step(pin=True)
+    triggers.step(command=model.Command(trigger=True))
+    triggers.step(pin=True, command=model.Command(trigger=True))
+    assert triggers.dropped == 3
+
+    # The clear touches only the count, and later drops count from 0
+    state = (triggers.running, triggers.pending, triggers.first_pending, triggers.started)
+    assert triggers.step(command=CLEAR_DROPPED) is None
+    assert triggers.dropped == 0
+    assert (triggers.running, triggers.pending, triggers.first_pending, triggers.started) == state
+    triggers.step(pin=True)
+    triggers.step()
+    triggers.step(pin=True)
+    assert triggers.dropped == 2
+
+    # A clear meeting a dropped trigger wins, from the pin or from the same write
+    triggers.step(pin=True, command=CLEAR_DROPPED)
+    assert triggers.dropped == 0
+    triggers.step(pin=True)
+    triggers.step(command=model.command_write(0x5))
+    assert triggers.dropped == 0
+    triggers.step(command=model.command_write(0x1))
+    assert triggers.dropped == 1
+
+    # Only the core reset returns the count to 0 otherwise
+    triggers.step(last_request=True)
+    triggers.step(pin=True)
+    assert triggers.dropped == 1
+    triggers.reset()
+    assert (triggers.dropped, triggers.pending, triggers.running, triggers.first_pending) == (0, False, False, True)
+
+
+def test_dropped_saturation():
+    triggers = running_with_pending()
+    for _ in range(model.DROPPED_LIMIT - 1):
+        triggers.step(pin=True)
+    assert triggers.dropped == 0xFFFE
+    triggers.step(pin=True)
+    assert triggers.dropped == 0xFFFF
+    for _ in range(5):
+        triggers.step(pin=True)
+    assert triggers.dropped == 0xFFFF
+    triggers.step(command=CLEAR_DROPPED)
+    assert triggers.dropped == 0
+    triggers.step(pin=True)
+    assert triggers.dropped == 1
+
+    # At the limit, a clear still wins over a dropped trigger in its cycle
+    triggers = running_with_pending(model.DROPPED_LIMIT)
+    triggers.step(pin=True, command=CLEAR_DROPPED)
+    assert triggers.dropped == 0
+
+
+def test_three_commands():
+    everything = model.command_write(0x7)
+
+    # Idle: the trigger starts a first frame
+    triggers = model.Triggers()
+    triggers.step(pin=True)
+    triggers.step(last_request=True)
+    triggers.step()
+    assert not triggers.running and not triggers.first_pending
+    assert triggers.step(command=everything) is True
+    assert (triggers.running, triggers.pending, triggers.dropped) == (True, False, 0)
+
+    # Frame running: the trigger is held, and the frame that it starts is a first frame
+    triggers = model.Triggers()
+    triggers.step(pin=True)
+    assert triggers.step(command=everything) is None
+    assert (triggers.pending, triggers.first_pending, triggers.dropped) == (True, True, 0)
+    assert triggers.step(last_request=True) is True
+    assert triggers.started == 2
+
+    # Trigger pending: dropped without being counted, the clear still acts
+    triggers = running_with_pending(4)
+    assert triggers.step(command=everything) is None
+    assert (triggers.pending, triggers.first_pending, triggers.dropped) == (True, True, 0)
+    assert triggers.step(last_request=True) is True
+    assert triggers.started == 2
+
+
+def test_clear_dropped_idle():
+    # With nothing running the clear starts nothing and leaves nothing pending
+    triggers = running_with_pending(3)
+    triggers.step(last_request=True)
+    triggers.step(last_request=True)
+    assert (triggers.running, triggers.pending, triggers.dropped, triggers.started) == (False, False, 3, 2)
+    assert triggers.step(command=CLEAR_DROPPED) is None
+    assert (triggers.running, triggers.pending, triggers.dropped, triggers.started) == (False, False, 0, 2)
+    for _ in range(20):
+        assert triggers.step() is None
+    assert not triggers.running and not triggers.pending
+
+
+def test_clear_dropped_held():
+    # A trigger that comes while a first frame is held is counted, and the clear still acts
+    triggers = running_with_pending()
+    triggers.step(last_request=True, hold=True)
+    assert triggers.pending and not triggers.running
+    triggers.step(pin=True, hold=True)
+    assert triggers.dropped == 1
+    triggers.step(command=CLEAR_DROPPED, hold=True)
+    assert triggers.dropped == 0 and triggers.pending
+    assert triggers.step() is False
+
+
+def test_clear_dropped_random(rng):
+    # Against a twin that is never cleared: the clear changes only the count,
+    # which is the drops of the twin since the last clear.
+    cleared = model.Triggers()
+    twin = model.Triggers()
+    since_clear = 0
+    group = 0
+    for _ in range(20000):
+        pin = rng.random() < 0.05
+        command = model.command_write(rng.getrandbits(3) if rng.random() < 0.03 else 0)
+        last_request = cleared.running and group == 63
+        continuous = rng.random() < 0.5
+        before = twin.dropped
+        started = cleared.step(pin, command, last_request, continuous)
+        twin_started = twin.step(pin, model.Command(command.trigger, command.clear), last_request, continuous)
+        assert started == twin_started
+        assert (cleared.running, cleared.pending, cleared.first_pending, cleared.started) == \
+               (twin.running, twin.pending, twin.first_pending, twin.started)
+        since_clear = 0 if command.clear_dropped else since_clear + twin.dropped - before
+        assert cleared.dropped == since_clear
+        group = 0 if started is not None else (group + 1) % 64 if cleared.running else 0
+    assert twin.dropped > 100
+
+
 # CASE FILES
 
 def test_case_files():
@@ -593,6 +754,14 @@
     test_enable_round_trip,
     test_enable_checks,
     test_every_bit_flip_masked,
+    test_block_id,
+    test_command_write,
+    test_dropped_count,
+    test_dropped_saturation,
+    test_three_commands,
+    test_clear_dropped_idle,
+    test_clear_dropped_held,
+    test_clear_dropped_random,
     test_case_files,
 ]
 
diff -ruN a/model/zse_model.py b/model/zse_model.py
--- a/model/zse_model.py
+++ b/model/zse_model.py
@@ -275,6 +275,76 @@
         return EncodedFrame(number, tag, first, payloads, sequence, words, enables)
 
 
+# REGISTERS AND TRIGGERS
+
+BLOCK_ID = 0x5A5E0003
+COMMAND_TRIGGER = 0x1
+COMMAND_CLEAR = 0x2
+COMMAND_CLEAR_DROPPED = 0x4
+DROPPED_LIMIT = 0xFFFF
+
+
+@dataclass
+class Command:
+    trigger: bool = False
+    clear: bool = False
+    clear_dropped: bool = False
+
+
+def command_write(data, strobe=0xF):
+    # COMMAND acts only with byte 0 written, and its other bits are ignored.
+    if not strobe & 1:
+        return Command()
+    return Command(bool(data & COMMAND_TRIGGER), bool(data & COMMAND_CLEAR), bool(data & COMMAND_CLEAR_DROPPED))
+
+
+class Triggers:
+    # The sequencer's trigger state, one step per core cycle. A command steps
+    # in the cycle in which it reaches the sequencer.
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.running = False
+        self.pending = False
+        self.first_pending = True
+        self.dropped = 0
+        self.started = 0
+
+    def step(self, pin=False, command=None, last_request=False, continuous=False, hold=False):
+        # hold is a first frame with new enables waiting for older frames to leave.
+        # Returns None, or the first-frame flag of a frame that starts in this cycle.
+        command = command or Command()
+        trigger = pin or command.trigger
+        first_now = self.first_pending or command.clear
+        can_start = not self.running or last_request
+        wanted = can_start and (self.pending or trigger or (continuous and last_request))
+        start = wanted and not hold
+
+        # A trigger counts against the pending state at the start of its cycle,
+        # and a clear of the count in the same cycle wins.
+        if command.clear_dropped:
+            self.dropped = 0
+        elif trigger and self.pending and self.dropped != DROPPED_LIMIT:
+            self.dropped += 1
+
+        if start:
+            self.pending = False
+        elif trigger or wanted:
+            self.pending = True
+
+        if start:
+            self.running = True
+        elif last_request:
+            self.running = False
+
+        self.first_pending = False if start else first_now
+        if not start:
+            return None
+        self.started = (self.started + 1) & 0xFFFF
+        return first_now
+
+
 # DECODER
 
 class DecodeError(Exception):
