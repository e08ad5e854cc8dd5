"""Page-table builder for the model's sparse memory."""

from __future__ import annotations

PAGE_BYTES = 4096
CONTEXT_TABLE_PAGES = 65536 * 8 // PAGE_BYTES

LEVEL_OF_SIZE = {"4K": 3, "2M": 2, "1G": 1}
PAGES_OF_SIZE = {"4K": 1, "2M": 1 << 9, "1G": 1 << 18}

VALID = 1 << 0
LEAF = 1 << 1
ALIAS = 1 << 2


def permission_vector(grants: dict[int, int]) -> int:
    """Pack {engine: permission code} into the 32-bit field of a leaf."""
    vector = 0
    for engine, permission in grants.items():
        vector |= (permission & 3) << (2 * engine)
    return vector


def table_index(vpn: int, level: int) -> int:
    return vpn >> (9 * (3 - level)) & 0x1FF


class PageTables:
    """Builds the context table and four-level tables in a memory with read and write."""

    def __init__(self, memory, context_base: int = 0x100, first_table: int = 0x1000):
        if first_table < context_base + CONTEXT_TABLE_PAGES and first_table >= context_base:
            raise ValueError("table pages overlap the context table")
        self.memory = memory
        self.context_base = context_base
        self.next_table = first_table

    def _allocate(self) -> int:
        ppn = self.next_table
        self.next_table += 1
        return ppn

    def context_address(self, context: int) -> int:
        return self.context_base * PAGE_BYTES + 8 * context

    def _root(self, context: int) -> int:
        address = self.context_address(context)
        word = self.memory.read(address)
        if word & VALID:
            return word >> 4 & (1 << 28) - 1
        root = self._allocate()
        self.memory.write(address, root << 4 | VALID)
        return root

    def entry_address(self, context: int, vpn: int, level: int) -> int:
        """Address of the entry for vpn at a level, building pointer tables above it."""
        table = self._root(context)
        for upper in range(level):
            address = table * PAGE_BYTES + 8 * table_index(vpn, upper)
            word = self.memory.read(address)
            if word & VALID and not word & LEAF:
                table = word >> 4 & (1 << 28) - 1
                continue
            if word & VALID:
                raise ValueError(f"vpn {vpn:#x} is already covered by a leaf at level {upper}")
            table = self._allocate()
            self.memory.write(address, table << 4 | VALID)
        return table * PAGE_BYTES + 8 * table_index(vpn, level)

    def map(self, context: int, vpn: int, ppn: int, grants: dict[int, int] | int,
            size: str = "4K", alias: bool = False):
        pages = PAGES_OF_SIZE[size]
        if ppn % pages:
            raise ValueError(f"frame {ppn:#x} is not aligned to a {size} page")
        vector = grants if isinstance(grants, int) else permission_vector(grants)
        address = self.entry_address(context, vpn, LEVEL_OF_SIZE[size])
        word = vector << 32 | ppn << 4 | LEAF | VALID
        if alias:
            word |= ALIAS
        self.memory.write(address, word)

    def find_leaf(self, context: int, vpn: int) -> tuple[int, int] | None:
        """Address and level of the leaf that maps vpn, if there is one."""
        word = self.memory.read(self.context_address(context))
        if not word & VALID:
            return None
        table = word >> 4 & (1 << 28) - 1
        for level in range(4):
            address = table * PAGE_BYTES + 8 * table_index(vpn, level)
            word = self.memory.read(address)
            if not word & VALID:
                return None
            if word & LEAF:
                return address, level
            table = word >> 4 & (1 << 28) - 1
        return None

    def _leaf(self, context: int, vpn: int) -> int:
        found = self.find_leaf(context, vpn)
        if found is None:
            raise KeyError(f"context {context} vpn {vpn:#x} is not mapped")
        return found[0]

    def unmap(self, context: int, vpn: int):
        self.memory.write(self._leaf(context, vpn), 0)

    def protect(self, context: int, vpn: int, grants: dict[int, int] | int):
        address = self._leaf(context, vpn)
        vector = grants if isinstance(grants, int) else permission_vector(grants)
        self.memory.write(address, vector << 32 | self.memory.read(address) & 0xFFFFFFFF)

    def remove_context(self, context: int):
        self.memory.write(self.context_address(context), 0)
