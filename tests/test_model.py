# ============================================================================
# test_model.py : checks of the concentrator reference model
# ============================================================================

import binascii
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import concentrator_model as model  # noqa: E402

# ============================================================================
# Independent event decoding
# ============================================================================


def word_type(word):
    return word >> 27


def reference_crc(words):
    return binascii.crc_hqx(b"".join(word.to_bytes(4, "big") for word in words), 0xFFFF)


def split_uplink(words):
    events = []
    readbacks = []
    current = None
    for word in words:
        kind = word_type(word)
        if current is None:
            if kind == 26:
                readbacks.append(word)
            elif kind == 24:
                current = [word]
            else:
                raise AssertionError(f"word {word:08x} outside an event")
        else:
            current.append(word)
            if kind == 28:
                events.append(current)
                current = None
    assert current is None, "event without trailer"
    return events, readbacks


def parse_blocks(words):
    blocks = []
    position = 1
    for superlayer in range(4):
        layers = []
        for layer in range(4):
            header = words[position]
            assert word_type(header) == 25, f"layer header expected at word {position}"
            assert (header >> 25) & 3 == superlayer and (header >> 23) & 3 == layer
            count = header & 0x3FF
            layers.append({"header": header, "hits": words[position + 1:position + 1 + count]})
            position += 1 + count
        candidates = []
        while word_type(words[position]) == 31:
            candidates.append(words[position])
            position += 1
        trailer = words[position]
        assert word_type(trailer) == 30 and (trailer >> 25) & 3 == superlayer
        assert trailer & 0xFF == len(candidates)
        blocks.append({"layers": layers, "candidates": candidates, "trailer": trailer})
        position += 1
    assert position == len(words) - 1, "words between the last block and the trailer"
    return blocks


def check_event(words):
    problems = []
    header, trailer = words[0], words[-1]
    if word_type(header) != 24:
        problems.append("first word is not an event header")
    if word_type(trailer) != 28:
        problems.append("last word is not an event trailer")
    if (trailer >> 16) & 0x3FF != len(words) - 2:
        problems.append("word count differs from the words between header and trailer")
    if trailer & 0xFFFF != reference_crc(words[:-1]):
        problems.append("CRC differs")
    return problems


def hit_bx(word):
    return (word >> 15) & 0xFFF


def run(name, **options):
    case = json.loads((CASES / name).read_text())
    result = model.run_case(case, **options)
    events, readbacks = split_uplink(result.uplink_words())
    return case, result, events, readbacks


def all_hits(event):
    return [word for block in parse_blocks(event) for layer in block["layers"] for word in layer["hits"]]


# ============================================================================
# CRC
# ============================================================================


def test_crc_check_value():
    assert model.crc16_bytes(b"123456789") == 0x29B1
    assert binascii.crc_hqx(b"123456789", 0xFFFF) == 0x29B1


def test_crc_word_feed_is_msb_first():
    words = [0xC0000260, 0xC8000002, 0x2813080B, 0xF6000000]
    big_endian = b"".join(word.to_bytes(4, "big") for word in words)
    little_endian = b"".join(word.to_bytes(4, "little") for word in words)
    assert model.crc16_words(words) == binascii.crc_hqx(big_endian, 0xFFFF)
    assert model.crc16_words(words) != binascii.crc_hqx(little_endian, 0xFFFF)


# ============================================================================
# Windows and time base
# ============================================================================


def test_window_edges_exact_words():
    case, result, events, readbacks = run("window_edges.json")
    expected = [int(word, 16) for word in case["expect"]["words"]]
    assert result.uplink_words() == expected
    assert check_event(expected) == []


def test_trigger_in_bcr_frame():
    case, result, events, readbacks = run("bcr_with_trigger.json")
    expect = case["expect"]
    assert [(event[0] >> 4) & 0xFFF for event in events] == expect["trigger_bx"]
    assert [[hit_bx(word) for word in all_hits(event)] for event in events] == expect["hit_bx"]
    assert readbacks == [int(word, 16) for word in expect["readback"]]


def test_bcr_at_2000_with_late_hits():
    case, result, events, readbacks = run("bcr_at_2000.json")
    expect = case["expect"]
    assert [(event[0] >> 4) & 0xFFF for event in events] == expect["trigger_bx"]
    assert [[hit_bx(word) for word in all_hits(event)] for event in events] == expect["hit_bx"]
    assert len(result.uncertain_hits) == expect["uncertain"]
    assert result.partitions[1].value("late3") == expect["late_sl1_layer3"]


def test_bcr_at_2000_uncertain_hit_accepted():
    case, result, events, readbacks = run("bcr_at_2000.json", accept_uncertain=True)
    layer = parse_blocks(events[0])[1]["layers"][3]
    assert [hit_bx(word) for word in layer["hits"]] == [2000]
    assert result.partitions[1].value("late3") == 1


# ============================================================================
# Readout
# ============================================================================


def test_pairing_depth_exceeded_keeps_every_hit():
    case, result, events, readbacks = run("pair_overflow.json")
    expect = case["expect"]
    blocks = parse_blocks(events[0])
    assert len(blocks[2]["layers"][1]["hits"]) == expect["hits_sl2_layer1"]
    for block, loss in zip(blocks, expect["loss"]):
        flags = [(layer["header"] >> 20) & 1 for layer in block["layers"]]
        assert flags == [int(loss)] * 4
        assert (block["trailer"] >> 20) & 1 == int(loss)
    assert readbacks == [int(word, 16) for word in expect["readback"]]


def test_mean_timer_tolerance_edges():
    case, result, events, readbacks = run("mean_timer_edges.json")
    blocks = parse_blocks(events[0])
    found = [[f"{word:08x}" for word in block["candidates"]] for block in blocks]
    assert found == case["expect"]["candidates"]


def test_candidate_order_and_limit():
    frames = [{"crossing": 0, "command": "bcr"},
              {"crossing": 10, "write": {"target": 1, "address": 2, "value": 67}},
              {"crossing": 600, "trigger": True}]

    # Five a-hits, one b-hit and four c-hits of crossing 100 give 20 triplets
    hits = [{"port": 100 + index, "sl": 0, "layer": 0, "tube": 10, "late": index, "fine": index}
            for index in range(5)]
    hits += [{"port": 100 + index, "sl": 0, "layer": 2, "tube": 10, "late": index, "fine": index}
             for index in range(4)]
    hits.append({"port": 100, "sl": 0, "layer": 1, "tube": 10, "late": 0, "fine": 0})
    result = model.run_case({"frames": frames, "hits": hits})
    events, readbacks = split_uplink(result.uplink_words())
    block = parse_blocks(events[0])[0]

    expected = [model.candidate_word(0, 10, 0, 32 + first, 32 + last)
                for first in range(4) for last in range(4)]
    assert block["candidates"] == expected
    assert (block["trailer"] >> 20) & 1 == 1
    assert result.partitions[0].value("cand_loss") == 1


def test_readback_records():
    case, result, events, readbacks = run("readback.json")
    assert events == []
    assert readbacks == [int(word, 16) for word in case["expect"]["readback"]]


# ============================================================================
# Events
# ============================================================================


MODEL_CASES = ["bcr_at_2000.json", "bcr_with_trigger.json", "mean_timer_edges.json",
               "pair_overflow.json", "readback.json", "window_edges.json"]


@pytest.mark.parametrize("name", MODEL_CASES)
def test_event_word_count_and_crc(name):
    case, result, events, readbacks = run(name)
    for event in events:
        assert check_event(event) == []
        blocks = parse_blocks(event)
        hits = sum(len(layer["hits"]) for block in blocks for layer in block["layers"])
        candidates = sum(len(block["candidates"]) for block in blocks)
        assert (event[-1] >> 16) & 0x3FF == 4 * 5 + hits + candidates


def test_corrupted_event_is_caught():
    case, result, events, readbacks = run("window_edges.json")
    event = list(events[0])
    assert check_event(event) == []

    bad_crc = event[:-1] + [event[-1] ^ 0x0001]
    assert check_event(bad_crc) == ["CRC differs"]

    bad_hit = event[:2] + [event[2] ^ 0x8000] + event[3:]
    assert check_event(bad_hit) == ["CRC differs"]

    bad_count = event[:-1] + [event[-1] + (1 << 16)]
    assert "word count differs from the words between header and trailer" in check_event(bad_count)


def test_window_table_full_truncates():
    frames = [{"crossing": 0, "command": "bcr"}]
    frames += [{"crossing": 600 + 3 * index, "trigger": True} for index in range(5)]
    hits = [{"port": 112, "sl": 0, "layer": 0, "tube": 1, "late": 0}]
    result = model.run_case({"frames": frames, "hits": hits})
    events, readbacks = split_uplink(result.uplink_words())
    assert len(events) == 5
    for number, event in enumerate(events):
        blocks = parse_blocks(event)
        truncated = [(block["trailer"] >> 22) & 1 for block in blocks]
        assert truncated == ([1] * 4 if number == 4 else [0] * 4)
    assert len(parse_blocks(events[3])[0]["layers"][0]["hits"]) == 1
    assert len(parse_blocks(events[4])[0]["layers"][0]["hits"]) == 0
    assert result.partitions[0].value("truncated") == 1


def test_admission_limit_and_withheld_count():
    frames = [{"crossing": 0, "command": "bcr"}]
    frames += [{"crossing": 600 + index, "trigger": True} for index in range(20)]
    frames.append({"crossing": 700, "trigger": True})
    result = model.run_case({"frames": frames})
    events, readbacks = split_uplink(result.uplink_words())
    assert len(events) == 9
    assert result.top_value("withheld") == 12
    assert [event[0] & 0xF for event in events] == [0] * 8 + [12]
    assert [(event[0] >> 16) & 0x7FF for event in events] == list(range(9))


def test_no_trigger_withheld_under_trigger_rules():
    frames = [{"crossing": 0, "command": "bcr"}]
    crossing = 600
    for index in range(40):
        frames.append({"crossing": crossing, "trigger": True})
        crossing += 3 if index % 2 == 0 else 22
    result = model.run_case({"frames": frames})
    events, readbacks = split_uplink(result.uplink_words())
    assert len(events) == 40
    assert result.top_value("withheld") == 0
    assert all((parse_blocks(event)[0]["trailer"] >> 22) & 1 == 0 for event in events)


def test_event_counter_reset_with_trigger():
    frames = [{"crossing": 0, "command": "bcr"},
              {"crossing": 600, "trigger": True},
              {"crossing": 630, "trigger": True},
              {"crossing": 660, "trigger": True, "command": "ecr"},
              {"crossing": 690, "trigger": True}]
    result = model.run_case({"frames": frames})
    events, readbacks = split_uplink(result.uplink_words())
    assert [(event[0] >> 16) & 0x7FF for event in events] == [0, 1, 2, 0]


def test_full_buffer_drops_and_counts():
    frames = [{"crossing": 3, "write": {"target": 0, "address": 1, "value": 1000}}]
    hits = [{"port": 10 + index, "sl": 0, "layer": 0, "tube": 3, "late": 0} for index in range(600)]
    result = model.run_case({"frames": frames, "hits": hits})
    assert result.partitions[0].value("hits0") == 511
    assert result.partitions[0].value("overflow0") == 89


def test_command_line_prints_words():
    case = json.loads((CASES / "window_edges.json").read_text())
    output = subprocess.run([sys.executable, str(ROOT / "model" / "concentrator_model.py"),
                             str(CASES / "window_edges.json")],
                            check=True, capture_output=True, text=True).stdout
    assert output.split() == case["expect"]["words"]
