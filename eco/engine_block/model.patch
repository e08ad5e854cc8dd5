ENGINE_BLOCK in the reference model: the register at 0x0C, revision 2 of ID, and blocked lookups and checks judged DISABLED like CONTROL.

diff -ruN '--exclude=__pycache__' a/model/iommu_model.py b/model/iommu_model.py
--- a/model/iommu_model.py	2026-12-21 13:42:12.548352618 +0000
+++ b/model/iommu_model.py	2026-12-21 15:00:13.111318289 +0000
@@ -67,6 +67,7 @@
     KEY_LO = 0x08
     KEY_HI = 0x09
     REKEY = 0x0A
+    ENGINE_BLOCK = 0x0C
     TIMEOUTS0 = 0x10
     TIMEOUTS1 = 0x11
     TIMEOUTS2 = 0x12
@@ -80,7 +81,7 @@
     EVICTIONS = 0x1D
 
 
-BLOCK_ID = 0x4D490001
+BLOCK_ID = 0x4D490002
 COUNTERS = (Register.LOOKUPS, Register.CHECKS, Register.DENIALS,
             Register.TLB_MISSES, Register.WALKS, Register.EVICTIONS)
 
@@ -428,6 +429,7 @@
 
     def core_reset(self):
         self.control = 0
+        self.engine_block = 0
         self.ctx_base = 0
         self.binv_timeout = 0x100
         self.key_lo = 0
@@ -471,6 +473,9 @@
     def in_sweep(self) -> bool:
         return self.now < self.sweep_until
 
+    def blocked(self, engine: int) -> bool:
+        return bool(self.engine_block >> engine & 1)
+
     def _applying(self) -> bool:
         return self.hinv is not None and not self.hinv.applied
 
@@ -506,7 +511,7 @@
 
     def _issue(self, handle: Parked, forced: Status | None, tlb_hit: bool | None = None):
         request = handle.request
-        if not self.control & 1:
+        if not self.control & 1 or self.blocked(request.engine):
             self._complete(handle, Status.DISABLED)
             return
         if forced is not None:
@@ -695,7 +700,7 @@
         return Verdict(engine, tag, reason == Reason.ALLOWED, reason)
 
     def _judge(self, request: CheckRequest) -> Reason:
-        if not self.control & 2:
+        if not self.control & 2 or self.blocked(request.engine):
             return Reason.DISABLED
         if request.engine in self.quarantined:
             return Reason.QUARANTINED
@@ -964,6 +969,8 @@
             return self.key_hi
         if address == Register.REKEY:
             return self.rekey_way | int(self.rekey_until is not None) << 31
+        if address == Register.ENGINE_BLOCK:
+            return self.engine_block
         if Register.TIMEOUTS0 <= address <= Register.TIMEOUTS3:
             first = 4 * (address - Register.TIMEOUTS0)
             return sum(self.timeouts[first + i] << 8 * i for i in range(4))
@@ -989,6 +996,8 @@
             if value >> 31 and self.rekey_until is None:
                 self.rekey_way = value & 3
                 self.rekey_until = self.now + REKEY_CYCLES
+        elif address == Register.ENGINE_BLOCK:
+            self.engine_block = value & 0xFFFF
         self._settle()
 
     def ring_packet(self, packet: int) -> int:
