import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

from vmu_model import (Command, Memory, VmuModel, OP_LOAD, OP_STORE,  # noqa: E402
                       MODE_UNIT, MODE_STRIDED, MODE_SEGMENT)


def low_byte(address):
    return address & 0xFF


def row_byte(address):
    return (address + (address >> 8)) & 0xFF


def lanes(*values):
    return bytes(values) + bytes(32 - len(values))


def test_encoding_fields():
    command = Command(OP_LOAD, MODE_STRIDED, ew=2, length=3, base=0x1000, stride=-8)
    assert command.encode() == 0xfffffff8000000100000030012
    assert Command.decode(command.encode()) == command


def test_unit_stride_load_tail_is_zero():
    model = VmuModel(Memory(initial=low_byte))
    blocks = model.load(Command(OP_LOAD, MODE_UNIT, ew=0, length=40, base=0x105))
    assert len(blocks) == 2
    assert blocks[0].data == bytes(range(0x00, 0x20))
    assert not blocks[0].last
    assert blocks[1].data == lanes(0x20, 0x21, 0x22, 0x23, 0x24, 0x25, 0x26, 0x27)
    assert blocks[1].last and not blocks[1].error


def test_strided_load_packs_elements():
    model = VmuModel(Memory(initial=row_byte))
    blocks = model.load(Command(OP_LOAD, MODE_STRIDED, ew=2, length=9, base=0x41, stride=0x102))
    assert len(blocks) == 2
    assert blocks[0].data == bytes([0x40, 0x41, 0x42, 0x43, 0x41, 0x42, 0x43, 0x44,
                                    0x42, 0x43, 0x44, 0x45, 0x43, 0x44, 0x45, 0x46,
                                    0x44, 0x45, 0x46, 0x47, 0x45, 0x46, 0x47, 0x48,
                                    0x46, 0x47, 0x48, 0x49, 0x47, 0x48, 0x49, 0x4a])
    assert blocks[1].data == lanes(0x48, 0x49, 0x4a, 0x4b)
    assert [b.last for b in blocks] == [False, True]


def test_strided_load_negative_stride():
    model = VmuModel(Memory(initial=low_byte))
    blocks = model.load(Command(OP_LOAD, MODE_STRIDED, ew=3, length=2, base=0x100, stride=-0x20))
    assert blocks[0].data == lanes(0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07,
                                   0xe0, 0xe1, 0xe2, 0xe3, 0xe4, 0xe5, 0xe6, 0xe7)


def test_segment_load_corner_turns():
    model = VmuModel(Memory(initial=low_byte))
    blocks = model.load(Command(OP_LOAD, MODE_SEGMENT, ew=0, nf=1, length=3, base=0x0))
    assert len(blocks) == 2
    assert blocks[0].data == lanes(0x00, 0x02, 0x04)
    assert blocks[1].data == lanes(0x01, 0x03, 0x05)
    assert [b.last for b in blocks] == [False, True]


def test_segment_load_two_groups():
    model = VmuModel(Memory(initial=low_byte))
    blocks = model.load(Command(OP_LOAD, MODE_SEGMENT, ew=3, nf=1, length=5, base=0x400))
    assert len(blocks) == 4
    assert blocks[0].data == bytes([0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07,
                                    0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17,
                                    0x20, 0x21, 0x22, 0x23, 0x24, 0x25, 0x26, 0x27,
                                    0x30, 0x31, 0x32, 0x33, 0x34, 0x35, 0x36, 0x37])
    assert blocks[2].data == lanes(0x40, 0x41, 0x42, 0x43, 0x44, 0x45, 0x46, 0x47)
    assert blocks[3].data == lanes(0x48, 0x49, 0x4a, 0x4b, 0x4c, 0x4d, 0x4e, 0x4f)


def test_reserved_mode_is_unit_stride():
    model = VmuModel(Memory(initial=low_byte))
    blocks = model.load(Command(OP_LOAD, 3, ew=0, length=2, base=0x60, stride=0x40))
    assert blocks[0].data == lanes(0x60, 0x61)


def test_length_zero_has_no_blocks():
    model = VmuModel()
    assert model.load(Command(OP_LOAD, MODE_UNIT, ew=3, length=0, base=0x40)) == []
    assert model.store(Command(OP_STORE, MODE_STRIDED, ew=3, length=0, base=0x40), []) == []


def test_unit_stride_partial_store():
    model = VmuModel(Memory(initial=low_byte))
    source = bytes(range(0xa0, 0xc0))
    writes = model.store(Command(OP_STORE, MODE_UNIT, ew=1, length=3, base=0x22f), [source])
    assert len(writes) == 1
    assert writes[0].address == 0x220
    assert writes[0].strobe == 0x0000003f
    assert writes[0].masked() == lanes(0xa0, 0xa1, 0xa2, 0xa3, 0xa4, 0xa5)
    after = model.load(Command(OP_LOAD, MODE_UNIT, ew=0, length=8, base=0x220))
    assert after[0].data == lanes(0xa0, 0xa1, 0xa2, 0xa3, 0xa4, 0xa5, 0x26, 0x27)


def test_strided_store_one_write_per_element():
    model = VmuModel(Memory(initial=low_byte))
    source = bytes(range(0x80, 0xa0))
    writes = model.store(Command(OP_STORE, MODE_STRIDED, ew=3, length=2, base=0x8, stride=0x48), [source])
    assert [(w.address, w.strobe) for w in writes] == [(0x00, 0x0000ff00), (0x40, 0x00ff0000)]
    assert writes[0].masked()[8:16] == bytes(range(0x80, 0x88))
    assert writes[1].masked()[16:24] == bytes(range(0x88, 0x90))


def test_segment_store_gathers_fields():
    model = VmuModel(Memory(initial=low_byte))
    source = [bytes([0x10 * (f + 1) + i for i in range(32)]) for f in range(3)]
    writes = model.store(Command(OP_STORE, MODE_SEGMENT, ew=2, nf=2, length=1, base=0x300), source)
    assert len(writes) == 1
    assert writes[0].address == 0x300
    assert writes[0].strobe == 0x00000fff
    assert writes[0].masked() == lanes(0x10, 0x11, 0x12, 0x13, 0x20, 0x21, 0x22, 0x23,
                                       0x30, 0x31, 0x32, 0x33)


def test_full_store_is_seen_by_later_load():
    model = VmuModel(Memory(initial=low_byte))
    source = bytes([0x55] * 32)
    writes = model.store(Command(OP_STORE, MODE_UNIT, ew=3, length=4, base=0x1000), [source])
    assert writes[0].strobe == 0xffffffff
    assert model.load(Command(OP_LOAD, MODE_UNIT, ew=3, length=4, base=0x1000))[0].data == source


def test_failed_refill_gives_error_and_zero_data():
    model = VmuModel(Memory(initial=low_byte, read_errors=[(0x2000, 0x2040)]))
    blocks = model.load(Command(OP_LOAD, MODE_UNIT, ew=3, length=12, base=0x1fe0))
    assert [b.error for b in blocks] == [False, True, True]
    assert blocks[1].data == bytes(32)
    assert blocks[2].last


def test_store_rejects_wrong_block_count():
    model = VmuModel()
    with pytest.raises(ValueError):
        model.store(Command(OP_STORE, MODE_UNIT, ew=3, length=8, base=0), [bytes(32)])


def test_case_file_runs():
    import io
    from vmu_model import run_case
    out = io.StringIO()
    run_case(os.path.join(os.path.dirname(__file__), "cases", "mixed.txt"), out)
    lines = out.getvalue().splitlines()
    assert [line.split()[0] for line in lines] == ["cmd", "ld", "cmd", "wr", "cmd", "ld", "cmd", "ld", "ld"]
    assert lines[0] == "cmd 00000000000000000000010000030000"
    address, strobe, stored = lines[3].split()[1:]
    assert (address, strobe) == ("0000000100", "000000ff")
    assert lines[5].split()[1][-16:] == stored[-16:]
    assert lines[5].split()[2:] == ["1", "0"]
