Ring register map
=================

The registers are 32 bits wide and addressed by word through the ring packet's 8-bit address field (see :doc:`interface`). They live in the core clock domain, so a core reset returns them to the values below, and a ring reset leaves them alone. Bits not listed read as 0 and ignore writes. Counters wrap, except where they saturate as stated.

=======  ================  ======  ===============  ==============================================================
address  name              access  reset            fields
=======  ================  ======  ===============  ==============================================================
0x00     ``ID``            RO      ``0x4D490001``   ``[31:16]`` block code, ``[15:0]`` revision
0x01     ``CONTROL``       RW      0                ``[0]`` translation enable, ``[1]`` check enable
0x02     ``STATUS``        RO      --               ``[0]`` reset sweep busy, ``[1]`` host invalidation busy, ``[2]`` rekey busy
0x03     ``QUARANTINE``    RO      ``0xFFFF``       ``[15:0]`` engines quarantined (owing a full-flush acknowledgment)
0x04     ``CTX_BASE``      RW      0                ``[27:0]`` PPN of the context table
0x05     ``BINV_TIMEOUT``  RW      ``0x100``        ``[15:0]`` acknowledgment timeout in units of 16 core cycles
0x06     ``HINV_STATUS``   RO      0                ``[15:0]`` host invalidations completed, ``[21:16]`` tag of the last one, ``[31]`` busy
0x08     ``KEY_LO``        RW      0                ``[31:0]`` next index key, low half
0x09     ``KEY_HI``        RW      0                ``[31:0]`` next index key, high half
0x0A     ``REKEY``         RW      0                write ``[1:0]`` way and ``[31]`` 1 to start; read ``[1:0]`` the way of the last rekey started, ``[31]`` busy
0x10     ``TIMEOUTS0``     RO      0                timeout counts of engines 0 to 3, 8 bits each, engine ``e`` in ``[8e+7:8e]``, saturating
0x11     ``TIMEOUTS1``     RO      0                engines 4 to 7
0x12     ``TIMEOUTS2``     RO      0                engines 8 to 11
0x13     ``TIMEOUTS3``     RO      0                engines 12 to 15
0x14     ``STRAY_ACKS``    RO      0                ``[15:0]`` acknowledgments that matched nothing owed, saturating
0x18     ``LOOKUPS``       RO      0                lookups accepted
0x19     ``CHECKS``        RO      0                checks accepted
0x1A     ``DENIALS``       RO      0                verdicts with allow 0
0x1B     ``TLB_MISSES``    RO      0                lookups that missed the TLB, replays included
0x1C     ``WALKS``         RO      0                page walks started, those marked by a host invalidation included
0x1D     ``EVICTIONS``     RO      0                tracker entries put into the draining state
=======  ================  ======  ===============  ==============================================================

Rekeying
--------

Software writes the new key to ``KEY_LO`` and ``KEY_HI`` and then writes ``REKEY`` with the way and bit 31 set. The slice flushes both banks of that way. While the flush runs, lookups treat the way as missing and fills avoid it. When the flush ends, the new key takes effect for that way and ``REKEY[31]`` reads 0. A write to ``REKEY`` while a rekey is busy is dropped. Keys reset to 0, and each way's index function also mixes in a fixed constant of its own, so that the four ways index differently even with equal keys.

Host invalidation status
------------------------

``HINV_STATUS[15:0]`` increments once for each host invalidation when it is complete, that is when every drain it started has ended. Software that must know an invalidation is done polls until the count has moved past it. Because ``hinv_ready`` stays low while one is in progress, invalidations complete in the order they were accepted.
