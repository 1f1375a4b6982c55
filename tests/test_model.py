import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from pfe_model import PfeModel, line_bank, stream_hash, unpack_request  # noqa: E402


def descriptor(key, line):
    return key << 64 | line


def pointer_line(words):
    data = 0
    for lane, line in words.items():
        data |= (line << 6 | 0x08) << (64 * lane)
    return data


def run(model, events, cycles):
    requests = []
    for _ in range(cycles):
        cycle = model.cycle
        inputs = events.get(cycle, {})
        output = model.step(**inputs)
        if output is not None:
            requests.append((cycle, unpack_request(output)))
    return requests


def add(events, cycle, **inputs):
    events.setdefault(cycle, {}).update(inputs)


def credits(events, first, count):
    for cycle in range(first, first + count):
        add(events, cycle, credit=True)


def test_stride_survives_skipped_faults():
    model = PfeModel()
    key = 0x2A
    stream = stream_hash(key)
    model.pending = [(stream, 3)]
    events = {}
    credits(events, 0, 10)
    for cycle, line in ((20, 100), (30, 101), (40, 102), (80, 107), (100, 108)):
        add(events, cycle, desc=descriptor(key, line))
    for cycle, line in ((60, 103), (61, 104), (62, 105), (63, 106)):
        add(events, cycle, hit=line)

    requests = run(model, events, 120)

    # lanes follow the line's low bits, and round robin starts at lane 0
    expected = [
        (50, 104),
        (51, 105),
        (52, 106),
        (53, 103),
        (90, 108),
        (91, 109),
        (92, 110),
        (93, 111),
        (110, 112),
    ]
    assert [(cycle, fields["line"]) for cycle, fields in requests] == expected
    assert [fields["sequence"] for _, fields in requests] == list(range(9))
    assert all(fields["stream"] == stream and fields["source"] == 0 for _, fields in requests)
    assert all(fields["lane"] == fields["line"] & 7 for _, fields in requests)
    assert model.counter("TRACK_USEFUL") == 4
    assert model.counter("STRIDE_PROPOSED") == 9


def test_degree_never_falls_below_one():
    model = PfeModel()
    key = 0x31
    model.pending = [(stream_hash(key), -4)]
    events = {}
    credits(events, 0, 2)
    for cycle, line in ((10, 300), (20, 301), (30, 302)):
        add(events, cycle, desc=descriptor(key, line))

    requests = run(model, events, 60)

    assert [(cycle, fields["line"]) for cycle, fields in requests] == [(40, 303)]


def test_same_bank_burst_overflows_write_buffer():
    model = PfeModel()
    keys = [8 * number for number in range(1, 7)]
    events = {}
    credits(events, 0, 8)
    for round_number in range(3):
        for position, key in enumerate(keys):
            line = 1000 * (position + 1) + round_number
            add(events, 6 * round_number + position, desc=descriptor(key, line))

    requests = run(model, events, 60)

    # the bank is read in cycles 1 to 18, so the two rows beyond four are dropped until it drains in cycle 19
    assert model.counter("STREAM_WB_DROP") == 4
    assert model.counter("STRIDE_PROPOSED") == 4
    assert sorted(fields["line"] for _, fields in requests) == [1003, 2003, 3003, 4003]
    assert [cycle for cycle, _ in requests] == [22, 23, 24, 25]


def test_crossbar_bank_conflicts():
    model = PfeModel()
    model.write(0x200, 0x1000)
    model.write(0x204, 0)
    model.write(0x208, 0x2000)
    model.write(0x20C, 0)
    model.write(0x210, 1)
    key = 5
    events = {}
    credits(events, 0, 5)
    for cycle, line in ((0, 0x500), (10, 0x501), (20, 0x502)):
        add(events, cycle, desc=descriptor(key, line))
    assert line_bank(0x503) == line_bank(0x1001) == 3
    assert line_bank(0x1002) == line_bank(0x100A) == 0
    assert line_bank(0x1004) == 6
    words = {0: 0x1001, 2: 0x1002, 5: 0x100A, 7: 0x1004}
    add(events, 22, fill=(pointer_line(words), 0x77))

    requests = run(model, events, 50)

    assert model.counter("POINTER_FOUND") == 4
    assert model.counter("FILTER_CONFLICT_DROP") == 2
    assert [(cycle, fields["line"], fields["lane"]) for cycle, fields in requests] == [
        (30, 0x1002, 0),
        (31, 0x503, 3),
        (32, 0x1004, 6),
    ]
    pointer = requests[0][1]
    assert pointer["source"] == 1 and pointer["stream"] == 0x77 and pointer["region"] == 0


def test_credit_limit():
    model = PfeModel()
    model.write(0x00C, 2)
    model.write(0x200, 0x1000)
    model.write(0x204, 0)
    model.write(0x208, 0x2000)
    model.write(0x20C, 0)
    model.write(0x210, 1)
    events = {}
    credits(events, 0, 5)
    add(events, 20, fill=(pointer_line({0: 0x1000, 1: 0x1001, 2: 0x1002, 3: 0x1003}), 1))
    add(events, 40, credit=True)

    requests = run(model, events, 15)
    assert model.counter("CREDIT_DROP") == 3
    assert model.read(0x010) & 0xFF == 2

    requests += run(model, events, 45)

    assert [cycle for cycle, _ in requests] == [28, 29, 44]
    assert model.counter("PF_ISSUED") == 3


def test_latency_without_contention():
    model = PfeModel()
    model.write(0x200, 0x1000)
    model.write(0x204, 0)
    model.write(0x208, 0x2000)
    model.write(0x20C, 0)
    model.write(0x210, 1)
    events = {}
    credits(events, 0, 4)
    for cycle, line in ((5, 200), (15, 201), (25, 202)):
        add(events, cycle, desc=descriptor(9, line))
    add(events, 50, fill=(pointer_line({4: 0x1800}), 3))

    requests = run(model, events, 80)

    assert [(cycle, fields["line"]) for cycle, fields in requests] == [(35, 203), (58, 0x1800)]


def test_region_enable_refused():
    model = PfeModel()
    model.write(0x220, 0x1000)
    model.write(0x224, 0)
    model.write(0x228, 0x2000)
    model.write(0x230, 1)
    assert model.read(0x230) == 0x72
    events = {}
    credits(events, 0, 4)
    add(events, 10, fill=(pointer_line({0: 0x1000, 1: 0x1FFF}), 0))
    run(model, events, 30)
    assert model.counter("POINTER_FOUND") == 0

    model.write(0x22C, 0)
    model.write(0x230, 1)
    assert model.read(0x230) == 0xF1
    events = {35: {"fill": (pointer_line({0: 0x1000, 1: 0x1FFF, 2: 0x2000, 3: 0xFFF}), 0)}}
    requests = run(model, events, 30)
    assert model.counter("POINTER_FOUND") == 2
    assert sorted(fields["region"] for _, fields in requests) == [1, 1]
