"""Tests of the Kedge-ESP reference model."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import kedge_model as km  # noqa: E402


def bitwise_crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


def data_row(key, beats, last_bytes=16, fill=0x5A):
    data = [key] + [(fill << 8 | i) for i in range(1, beats)]
    return km.Row(key=key, beats=data, byte_count=16 * (beats - 1) + last_bytes, cfg=False)


def key_for(dest):
    """Smallest key whose default map entry is dest."""
    key = 0
    while km.map_index(key) % km.DESTS != dest:
        key += 1
    return key


# CRC, hash and map

def test_crc_check_value():
    assert km.crc32c(b"123456789") == 0xE3069283
    assert km.crc32c(b"") == 0


def test_crc_matches_bitwise_form():
    rng = random.Random(7)
    for length in (1, 8, 16, 33, 200):
        data = bytes(rng.randrange(256) for _ in range(length))
        assert km.crc32c(data) == bitwise_crc32c(data)


def test_crc_runs_over_beats_byte_zero_first():
    header = 0x0102030405060708090A0B0C0D0E0F10
    payload = [0x11, 1 << 127]
    data = b"".join(beat.to_bytes(16, "little") for beat in [header] + payload)
    assert km.frame_crc(header, payload) == bitwise_crc32c(data)


def test_key_hash_and_map_index():
    key = int.from_bytes(b"12345678", "little")
    assert km.key_hash(key) == bitwise_crc32c(b"12345678")
    assert km.map_index(key) == km.key_hash(key) & 0x7F
    assert km.key_hash(key | (0xFF << 64)) == km.key_hash(key)


# configuration

def test_reset_settings():
    settings = km.Settings()
    assert settings.dest_map == list(range(128))
    assert (settings.threshold, settings.timeout, settings.prescaler) == (512, 0, 99)


def test_config_commands():
    settings = km.Settings()
    assert settings.apply(km.config_beat(km.OP_MAP, 77, index=5)) == "map"
    assert settings.dest_map[5] == 77
    assert settings.apply(km.config_beat(km.OP_MAP, 128, index=5)) is None
    assert settings.dest_map[5] == 77
    for value, expect in ((100, 100), (0, 512), (512, 512), (513, 512), (0xFFFF, 512)):
        settings.apply(km.config_beat(km.OP_THRESHOLD, value))
        assert settings.threshold == expect
    settings.apply(km.config_beat(km.OP_TIMEOUT, 20))
    settings.apply(km.config_beat(km.OP_PRESCALER, 9))
    assert (settings.timeout, settings.prescaler) == (20, 9)
    assert settings.apply(km.config_beat(0x55, 3)) is None
    assert settings.apply(km.config_beat(km.OP_NOP)) is None


def test_map_write_orders_with_row0():
    model = km.KedgeModel()
    key = key_for(9)
    for beat in km.row_beats([km.config_beat(km.OP_MAP, 40, index=km.map_index(key))], cfg=True):
        model.push_beat(0, *beat)
    for beat in km.row_beats([key]):
        model.push_beat(0, *beat)
    assert model.partitions[40 // 16].dests[40 % 16].open_page.rows == 1
    assert model.partitions[0].dests[9].open_page is None


def test_config_row_on_row1_is_dropped():
    model = km.KedgeModel()
    for beat in km.row_beats([km.config_beat(km.OP_THRESHOLD, 16)], cfg=True):
        model.push_beat(1, *beat)
    assert model.settings.threshold == 512
    assert model.dropped_cfg_rows == 1


def test_tick_prescaler():
    settings = km.Settings()
    settings.prescaler = 2
    unit = km.TickUnit(settings)
    ticks = [unit.ref_period() for _ in range(9)]
    assert ticks == [False, False, True] * 3


# rows

def test_row_length_and_bytes():
    parser = km.RowParser(0)
    beats = km.row_beats([1, 2, 3], last_bytes=5)
    assert parser.push(*beats[0]) is None
    assert parser.push(*beats[1]) is None
    row = parser.push(*beats[2])
    assert row.beats == [1, 2, 3]
    assert row.byte_count == 16 * 2 + 5


def test_early_tlast_pads_with_zeros():
    parser = km.RowParser(0)
    user = km.row_user(4, last_bytes=3)
    assert parser.push(7, user, False) is None
    row = parser.push(8, 0, True)
    assert row.beats == [7, 8, 0, 0]
    assert row.byte_count == 16 * 3 + 3


def test_late_tlast_drops_extra_beats():
    parser = km.RowParser(0)
    user = km.row_user(2)
    assert parser.push(7, user, False) is None
    row = parser.push(8, 0, False)
    assert row.beats == [7, 8]
    assert parser.push(9, 0, False) is None
    assert parser.push(10, 0, True) is None
    second = parser.push(11, km.row_user(1), True)
    assert second.beats == [11]


# page packing

def make_partition(threshold=512, timeout=0):
    settings = km.Settings()
    settings.threshold = threshold
    settings.timeout = timeout
    return km.Partition(0, settings)


def test_fit_seal():
    part = make_partition()
    assert part.place(3, data_row(1, 16))
    assert part.place(3, data_row(2, 10))
    assert part.place(3, data_row(3, 7))
    dest = part.dests[3]
    assert [page.reason for page in dest.sealed] == ["fit"]
    assert dest.sealed[0].fill == 26
    assert dest.sealed[0].row_starts == (1 << 0) | (1 << 16)
    assert dest.open_page.fill == 7


def test_full_seal_under_threshold():
    part = make_partition()
    assert part.place(0, data_row(1, 16, last_bytes=1))
    assert part.place(0, data_row(2, 16, last_bytes=1))
    page = part.dests[0].sealed[0]
    assert (page.reason, page.fill, page.byte_count) == ("full", 32, 482)
    assert part.dests[0].open_page is None


def test_threshold_seal():
    part = make_partition(threshold=192)
    assert part.place(0, data_row(1, 8))
    assert part.dests[0].open_page.byte_count == 128
    assert part.place(0, data_row(2, 4))
    page = part.dests[0].sealed[0]
    assert (page.reason, page.fill, page.byte_count) == ("threshold", 12, 192)


def test_timeout_seal_counts_ticks_from_first_row():
    part = make_partition(timeout=3)
    part.tick()
    assert part.place(0, data_row(1, 2))
    part.tick()
    part.tick()
    assert part.dests[0].open_page is not None
    part.tick()
    assert part.dests[0].sealed[0].reason == "timeout"


def test_scan_after_threshold_change():
    model = km.KedgeModel()
    key = key_for(2)
    for beat in km.row_beats([key, 1, 2, 3]):
        model.push_beat(0, *beat)
    assert model.sealed(2) == 0
    for beat in km.row_beats([km.config_beat(km.OP_THRESHOLD, 64)], cfg=True):
        model.push_beat(0, *beat)
    assert model.sealed(2) == 1


def test_page_cap_and_wait():
    part = make_partition(threshold=16)
    for i in range(km.PAGE_CAP):
        assert part.place(5, data_row(i, 1))
    assert part.dests[5].held == 17
    assert not part.place(5, data_row(99, 1))
    for dest in range(km.DESTS_PER_PART):
        if dest != 5:
            assert part.place(dest, data_row(dest, 1))
    assert not part.place(0, data_row(100, 1))
    part.read(5)
    assert part.place(5, data_row(99, 1))


def test_waiting_row_holds_its_partition():
    model = km.KedgeModel()
    model.settings.threshold = 16
    starved = key_for(1)
    other = key_for(2)
    for _ in range(km.PAGE_CAP):
        model.push_row(0, data_row(starved, 1))
    model.push_row(0, data_row(starved, 1))
    assert model.waiting[0] is not None
    assert not model.push_beat(0, *km.row_beats([other])[0])
    model.push_row(1, data_row(other, 1))
    assert model.sealed(2) == 0
    model.credits[1].update(added=1)
    model.grant(1)
    assert model.waiting == [None, None]
    assert model.sealed(1) == km.PAGE_CAP
    assert model.sealed(2) == 1


def test_sequence_numbers_wrap():
    part = make_partition(threshold=16)
    part.dests[0].sequence = 0xFFFF
    part.place(0, data_row(1, 1))
    part.place(0, data_row(2, 1))
    assert [page.sequence for page in part.dests[0].sealed] == [0xFFFF, 0]


# frames

def test_header_fields():
    beat = km.header_beat(0x45, 3, 482, 32, 2, 0x00010001)
    assert beat & 0xFFFF == 0x45
    assert (beat >> 16) & 0xFFFF == 3
    assert (beat >> 32) & 0xFFFF == 482
    assert (beat >> 48) & 0xFF == 32
    assert (beat >> 56) & 0xFF == 2
    assert (beat >> 64) & 0xFFFFFFFF == 0x00010001
    assert beat >> 96 == 0
    assert km.decode_header(beat)["byte_count"] == 482


def test_frame_from_page():
    part = make_partition()
    part.place(4, data_row(1, 3, last_bytes=9))
    part.place(4, data_row(2, 16))
    part.place(4, data_row(3, 16))
    page = part.read(4)
    beats = km.frame_beats(page)
    header = km.check_frame(beats)
    assert header == {"dest": 4, "sequence": 0, "byte_count": 16 * 2 + 9 + 256, "beats": 19,
                      "rows": 2, "row_starts": 0b1001, "zero": 0}
    assert beats[1:-1] == page.beats
    assert beats[-1] >> 32 == 0


def test_end_to_end_order_per_port():
    model = km.KedgeModel()
    rng = random.Random(3)
    dests = (0, 17, 35)
    keys = {dest: key_for(dest) for dest in dests}
    for dest in dests:
        model.push_credit(km.credit_beat(dest, 255))

    sent = {}
    frames = []
    for index in range(300):
        port = rng.randrange(2)
        dest = rng.choice(dests)
        first = keys[dest] | (port << 64) | (index << 72)
        data = [first] + [index] * (rng.randint(1, 16) - 1)
        for beat in km.row_beats(data):
            assert model.push_beat(port, *beat)
        sent.setdefault((dest, port), []).append(index)
        frames += model.drain()
    model.settings.timeout = 1
    model.tick()
    frames += model.drain()

    received = {}
    sequences = {}
    for dest, beats in frames:
        header = km.check_frame(beats)
        assert header["dest"] == dest
        assert header["sequence"] == sequences.get(dest, 0)
        sequences[dest] = header["sequence"] + 1
        payload = beats[1:-1]
        for beat in range(32):
            if header["row_starts"] >> beat & 1:
                first = payload[beat]
                received.setdefault((dest, (first >> 64) & 1), []).append(first >> 72)
    assert received == sent
    assert sum(model.credits[dest].value for dest in dests) == 3 * 255 - len(frames)


# credits

def test_credit_saturates_at_255():
    counter = km.CreditCounter()
    counter.update(added=250)
    assert counter.update(added=10) == 255


def test_credit_and_grant_in_one_cycle():
    counter = km.CreditCounter()
    counter.update(added=4)
    assert counter.update(added=2, grant=True) == 5
    counter.update(added=255)
    assert counter.update(added=1, grant=True) == 255
    assert counter.update(grant=True) == 254


def test_grant_needs_a_credit():
    counter = km.CreditCounter()
    with pytest.raises(ValueError):
        counter.update(grant=True)
    assert counter.update(added=0) == 0


def test_credit_beat_fields_and_range():
    model = km.KedgeModel()
    assert model.push_credit(km.credit_beat(127, 3) | (0xABCD << 16))
    assert model.credits[127].value == 3
    assert not model.push_credit(km.credit_beat(128, 3))
    assert not model.push_credit(km.credit_beat(200, 3))
    assert model.credits[200 % 128].value == 0


# throughput

def test_crossbar_ceiling():
    assert km.crossbar_ceiling(cycles=150000, seed=1) == pytest.approx(1.84, abs=0.01)


def test_mean_fill_and_transport_ceiling():
    fill = km.mean_fill(512, rows=150000, seed=1)
    assert fill == pytest.approx(27.2, abs=0.15)
    assert km.transport_ceiling(fill) == pytest.approx(1.86, abs=0.005)
    assert km.transport_ceiling(27.2) == pytest.approx(2 * 27.2 / 29.2)


def test_budget_estimate_meets_target():
    crossbar = km.crossbar_ceiling(cycles=150000, seed=2)
    fill = km.mean_fill(512, rows=150000, seed=2)
    assert min(crossbar, km.transport_ceiling(fill)) >= 1.8


def test_low_threshold_case():
    fill = km.mean_fill(192, rows=150000, seed=1)
    assert fill == pytest.approx(16.6, abs=0.15)
    assert km.transport_ceiling(fill) == pytest.approx(1.78, abs=0.01)
    assert km.transport_ceiling(fill) < 1.8


def test_timeout_cases():
    fill, rate = km.timeout_estimate(10, 0.1, 1.84, pages=15000, seed=1, rounds=4)
    assert rate == pytest.approx(1.79, abs=0.012)
    assert rate < 1.8
    fill, rate = km.timeout_estimate(20, 0.1, 1.84, pages=15000, seed=1, rounds=4)
    assert rate >= 1.8


def test_command_line(capsys):
    assert km.main(["crc"]) == 0
    assert "e3069283" in capsys.readouterr().out
