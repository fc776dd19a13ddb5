#!/usr/bin/env python3
"""Reference model of the vector memory unit as seen at its ports.

Commands and a memory image go in. Load commands give lane load blocks (data,
last, error) and store commands give the AXI writes (block address, strobes,
data) that write-through produces. The cache itself is invisible at this
level: every load returns the memory contents in command order.
"""

import argparse
import sys
from dataclasses import dataclass, field

BLOCK_BYTES = 32
LINE_BYTES = 64
ADDRESS_MASK = (1 << 40) - 1

OP_LOAD = 0
OP_STORE = 1

MODE_UNIT = 0
MODE_STRIDED = 1
MODE_SEGMENT = 2


@dataclass
class Command:
    op: int
    mode: int = MODE_UNIT
    ew: int = 3
    nf: int = 0
    length: int = 0
    base: int = 0
    stride: int = 0

    def encode(self):
        word = self.op & 1
        word |= (self.mode & 3) << 1
        word |= (self.ew & 3) << 3
        word |= (self.nf & 7) << 5
        word |= (self.length & 0xFFFF) << 16
        word |= (self.base & ADDRESS_MASK) << 32
        word |= (self.stride & 0xFFFFFFFF) << 72
        return word

    @classmethod
    def decode(cls, word):
        stride = (word >> 72) & 0xFFFFFFFF
        if stride & 0x80000000:
            stride -= 1 << 32
        return cls(op=word & 1,
                   mode=(word >> 1) & 3,
                   ew=(word >> 3) & 3,
                   nf=(word >> 5) & 7,
                   length=(word >> 16) & 0xFFFF,
                   base=(word >> 32) & ADDRESS_MASK,
                   stride=stride)

    @property
    def element_bytes(self):
        return 1 << self.ew

    @property
    def per_block(self):
        return BLOCK_BYTES // self.element_bytes

    @property
    def fields(self):
        return self.nf + 1

    @property
    def effective_mode(self):
        # mode 3 is reserved and behaves as unit-stride
        return MODE_UNIT if self.mode == 3 else self.mode


@dataclass
class LaneBlock:
    data: bytes
    last: bool = False
    error: bool = False


@dataclass
class AxiWrite:
    address: int
    strobe: int
    data: bytes

    def masked(self):
        return bytes(self.data[i] if (self.strobe >> i) & 1 else 0 for i in range(BLOCK_BYTES))


def pattern_byte(address):
    """Initial memory contents, a fixed function of the byte address."""
    value = (address * 0x9E3779B1 + (address >> 8) * 0x85EBCA77) & 0xFFFFFFFF
    return (value ^ (value >> 13) ^ (value >> 24)) & 0xFF


@dataclass
class Memory:
    written: dict = field(default_factory=dict)
    read_errors: list = field(default_factory=list)
    initial: object = pattern_byte

    def byte(self, address):
        address &= ADDRESS_MASK
        if address in self.written:
            return self.written[address]
        return self.initial(address)

    def write_byte(self, address, value):
        self.written[address & ADDRESS_MASK] = value & 0xFF

    def line_failed(self, address):
        line = (address & ADDRESS_MASK) & ~(LINE_BYTES - 1)
        return any(low <= line < high for low, high in self.read_errors)


def block_of(address):
    return (address & ADDRESS_MASK) & ~(BLOCK_BYTES - 1)


class VmuModel:
    def __init__(self, memory=None):
        self.memory = memory if memory is not None else Memory()

    # element placement, shared by loads and stores

    def layout(self, command):
        """Lane blocks of a command as lists of (lane byte, memory address) pairs."""
        ewb = command.element_bytes
        per_block = command.per_block
        mode = command.effective_mode
        blocks = []

        if mode == MODE_UNIT:
            base = command.base & ~(BLOCK_BYTES - 1)
            total = command.length * ewb
            for k in range((total + BLOCK_BYTES - 1) // BLOCK_BYTES):
                count = min(BLOCK_BYTES, total - k * BLOCK_BYTES)
                blocks.append([(j, base + k * BLOCK_BYTES + j) for j in range(count)])

        elif mode == MODE_STRIDED:
            base = command.base & ~(ewb - 1)
            stride = command.stride & ~(ewb - 1)
            for k in range((command.length + per_block - 1) // per_block):
                lanes = []
                for i in range(k * per_block, min(command.length, (k + 1) * per_block)):
                    element = (base + i * stride) & ADDRESS_MASK
                    lanes.extend(((i % per_block) * ewb + b, element + b) for b in range(ewb))
                blocks.append(lanes)

        else:
            base = command.base & ~(BLOCK_BYTES - 1)
            fields = command.fields
            groups = (command.length + per_block - 1) // per_block
            for g in range(groups):
                segments = range(g * per_block, min(command.length, (g + 1) * per_block))
                for f in range(fields):
                    lanes = []
                    for s in segments:
                        element = base + (s * fields + f) * ewb
                        lanes.extend(((s % per_block) * ewb + b, element + b) for b in range(ewb))
                    blocks.append(lanes)

        return blocks

    # loads

    def load(self, command):
        result = []
        for lanes in self.layout(command):
            data = bytearray(BLOCK_BYTES)
            error = any(self.memory.line_failed(address) for _, address in lanes)
            if not error:
                for lane, address in lanes:
                    data[lane] = self.memory.byte(address)
            result.append(LaneBlock(bytes(data), False, error))
        if result:
            result[-1].last = True
        return result

    # stores

    def store(self, command, lane_blocks):
        """Apply a store and return its AXI writes in issue order."""
        layout = self.layout(command)
        if len(lane_blocks) != len(layout):
            raise ValueError(f"store needs {len(layout)} lane blocks, got {len(lane_blocks)}")

        writes = []
        if command.effective_mode == MODE_STRIDED:
            ewb = command.element_bytes
            for lanes, source in zip(layout, lane_blocks):
                for start in range(0, len(lanes), ewb):
                    element = lanes[start:start + ewb]
                    writes.append(self._gather(element, source))
        else:
            # unit-stride and segment stores leave as whole memory blocks in address order
            pending = {}
            for lanes, source in zip(layout, lane_blocks):
                for lane, address in lanes:
                    pending.setdefault(block_of(address), []).append((lane, address, source))
            for address in sorted(pending):
                writes.append(self._gather_block(address, pending[address]))

        for write in writes:
            for i in range(BLOCK_BYTES):
                if (write.strobe >> i) & 1:
                    self.memory.write_byte(write.address + i, write.data[i])
        return writes

    def _gather(self, element, source):
        address = block_of(element[0][1])
        data = bytearray(BLOCK_BYTES)
        strobe = 0
        for lane, byte_address in element:
            offset = byte_address - address
            data[offset] = source[lane]
            strobe |= 1 << offset
        return AxiWrite(address, strobe, bytes(data))

    def _gather_block(self, address, entries):
        data = bytearray(BLOCK_BYTES)
        strobe = 0
        for lane, byte_address, source in entries:
            offset = byte_address - address
            data[offset] = source[lane]
            strobe |= 1 << offset
        return AxiWrite(address, strobe, bytes(data))


# command-line entry: run a stimulus file and print what the ports carry

def parse_case(path):
    """Lines of a case file: 'load MODE EW NF LENGTH BASE STRIDE' or
    'store MODE EW NF LENGTH BASE STRIDE SEED'; '#' starts a comment."""
    steps = []
    with open(path) as handle:
        for line in handle:
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            values = [int(word, 0) for word in words[1:]]
            op = OP_LOAD if words[0] == 'load' else OP_STORE
            command = Command(op, *values[:6])
            seed = values[6] if len(values) > 6 else 0
            steps.append((command, seed))
    return steps


def store_data(seed, index):
    return bytes(((seed * 131 + index * 29 + i * 7) ^ 0x5A) & 0xFF for i in range(BLOCK_BYTES))


def run_case(path, out=sys.stdout):
    model = VmuModel()
    for command, seed in parse_case(path):
        print(f"cmd {command.encode():032x}", file=out)
        if command.op == OP_LOAD:
            for block in model.load(command):
                print(f"ld {block.data[::-1].hex()} {int(block.last)} {int(block.error)}", file=out)
        else:
            count = len(model.layout(command))
            lane_blocks = [store_data(seed, k) for k in range(count)]
            for write in model.store(command, lane_blocks):
                print(f"wr {write.address:010x} {write.strobe:08x} {write.masked()[::-1].hex()}", file=out)


def main():
    parser = argparse.ArgumentParser(description="run a stimulus file through the reference model")
    parser.add_argument("case", help="stimulus file, one command a line")
    arguments = parser.parse_args()
    run_case(arguments.case)


if __name__ == "__main__":
    main()
