import random
from itertools import combinations
from pathlib import Path

import pytest

import atg_model as atg
import gen_cases


def request(window, opcode=0, agent=1, transaction=0x5C, offset=0x1ABCD, attributes=0x3A5):
    return atg.Request(opcode, agent, transaction, (window << 21) | offset, attributes)


def mapped_gateway(agents=range(8)):
    gateway = atg.Gateway()
    for agent in agents:
        gateway.remap.write(agent, (1 << 31) | (0x100 + agent))
    return gateway


def east_fields(header):
    return {
        "opcode": atg.bits(header, 79, 74),
        "kind": atg.bits(header, 73, 72),
        "requester": atg.bits(header, 71, 62),
        "tag": atg.bits(header, 61, 52),
        "node": atg.bits(header, 51, 42),
        "frame": atg.bits(header, 41, 21),
        "offset": atg.bits(header, 20, 0),
    }


def west_fields(response):
    return {
        "agent": atg.bits(response, 39, 34),
        "transaction": atg.bits(response, 33, 26),
        "status": atg.bits(response, 25, 24),
        "opcode": atg.bits(response, 23, 18),
        "attributes": atg.bits(response, 17, 6),
        "user": atg.bits(response, 5, 0),
    }


# HASH
def test_consecutive_windows_rotate_over_all_banks():
    rng = random.Random(1)
    for _ in range(500):
        base = rng.getrandbits(atg.WINDOW_BITS) & ~7
        assert sorted(atg.bank_of(base + k) for k in range(8)) == list(range(8))


def test_index_is_a_permutation_within_a_tag():
    for tag in (0, 0x0001, 0x0800, 0xFFFF, 0x1234):
        indices = {atg.index_of((tag << 11) | low) for low in range(2048)}
        assert len(indices) == 2048


def test_fold_matches_specified_example():
    tag = 0b10110_01100110011
    assert atg.fold(tag) == 0b01100110011 ^ 0b10110
    window = (tag << 11) | 0x2A5
    assert atg.index_of(window) == 0x2A5 ^ atg.fold(tag)


def test_inverse_hash_recovers_window():
    rng = random.Random(2)
    for _ in range(5000):
        window = rng.getrandbits(atg.WINDOW_BITS)
        bank, set_index, tag = atg.locate(window)
        assert (bank, set_index) == (atg.bank_of(window), atg.set_of(window))
        assert atg.window_from(bank, set_index, tag) == window


# SEC-DED
def test_secded_zero_word_is_valid():
    assert atg.secded_encode(0) == 0
    assert atg.secded_decode(0) == (0, atg.ECC_NONE)


def test_secded_check_masks_are_fixed():
    assert [f"{value:015x}" for value in atg.CHECK_MASKS] == [
        "155555556aaad5b", "19999999b33366d", "1e1e1e1e3c3c78e",
        "1fe01fe03fc07f0", "1fffe0003fff800", "1fffffffc000000",
    ]
    assert atg.secded_encode(1) == 0xC3
    assert atg.secded_encode(1 << 56) == (1 << 63) | 0x7F


def test_secded_corrects_every_single_error():
    rng = random.Random(3)
    for _ in range(200):
        codeword = atg.secded_encode(rng.getrandbits(atg.DATA_BITS))
        assert atg.secded_decode(codeword) == (codeword, atg.ECC_NONE)
        for bit in range(64):
            assert atg.secded_decode(codeword ^ (1 << bit)) == (codeword, atg.ECC_SINGLE)


def test_secded_detects_every_double_error():
    rng = random.Random(4)
    for _ in range(20):
        codeword = atg.secded_encode(rng.getrandbits(atg.DATA_BITS))
        for first, second in combinations(range(64), 2):
            corrupted = codeword ^ (1 << first) ^ (1 << second)
            assert atg.secded_decode(corrupted) == (corrupted, atg.ECC_DOUBLE)


def test_entry_round_trip():
    entry = atg.Entry(1, 0xBEEF, 0x2A5, 0x1F00D, 0b0101)
    word = atg.pack_entry(entry)
    assert atg.bits(word, 11, 7) == 0
    assert atg.unpack_entry(word) == entry
    assert atg.secded_decode(word) == (word, atg.ECC_NONE)


# PSEUDO-LRU
def test_plru_victim_sequence_from_reset():
    state = 0
    victims = []
    for _ in range(8):
        victim = atg.plru_victim(state)
        victims.append(victim)
        state = atg.plru_touch(state, victim)
    assert victims == [0, 2, 1, 3, 0, 2, 1, 3]


def test_plru_bit_meaning():
    assert [atg.plru_victim(state) for state in range(8)] == [0, 2, 1, 2, 0, 3, 1, 3]
    assert atg.plru_touch(0b000, 0) == 0b011
    assert atg.plru_touch(0b000, 1) == 0b001
    assert atg.plru_touch(0b111, 2) == 0b110
    assert atg.plru_touch(0b111, 3) == 0b010


def test_plru_never_evicts_the_way_just_used():
    for state in range(8):
        for way in range(atg.WAYS):
            assert atg.plru_victim(atg.plru_touch(state, way)) != way


# PERMISSIONS
@pytest.mark.parametrize("operation, perm, allowed", [
    (0, 0b0001, True), (0, 0b0110, False),
    (1, 0b0010, True), (1, 0b0101, False),
    (2, 0b0100, True), (2, 0b0011, False),
    (3, 0b0001, True), (7, 0b0110, False),
])
def test_permissions(operation, perm, allowed):
    assert atg.permitted(operation << 3 | 2, perm) == allowed


# WINDOW TABLE
def fill_windows(gateway, windows, perm=0b0111):
    for number, window in enumerate(windows):
        gateway.fill(window, 1, 0x10 + number, 0x1000 + number, perm)


def ways_of(bank, set_index):
    return [atg.unpack_entry(word) for word in bank.rows[set_index]]


def test_fill_takes_lowest_invalid_way_then_plru_victim():
    gateway = mapped_gateway()
    windows = [atg.window_from(3, 0x5A, tag) for tag in (0x11, 0x22, 0x33, 0x44, 0x55)]
    fill_windows(gateway, windows[:4])
    bank = gateway.banks[3]
    assert [entry.tag for entry in ways_of(bank, 0x5A)] == [0x11, 0x22, 0x33, 0x44]

    # hits on ways 0 and 2 leave way 1 as the victim
    for way in (0, 2):
        assert east_fields(gateway.request(atg.pack_request(request(windows[way]))))["kind"] == 0
    assert atg.plru_victim(bank.plru[0x5A]) == 1
    gateway.fill(windows[4], 1, 0x3FF, 0x1FFFF, 0b0001)
    assert [entry.tag for entry in ways_of(bank, 0x5A)] == [0x11, 0x55, 0x33, 0x44]


def test_fill_reuses_the_way_of_its_window():
    gateway = mapped_gateway()
    windows = [atg.window_from(0, 7, tag) for tag in (1, 2)]
    fill_windows(gateway, windows)
    gateway.fill(windows[1], 1, 0x2BC, 0xABC, 0b0001)
    entries = ways_of(gateway.banks[0], 7)
    assert entries[1] == atg.Entry(1, 2, 0x2BC, 0xABC, 0b0001)
    assert not entries[2].valid


def test_thrash_of_five_windows_keeps_every_request_answered():
    gateway = mapped_gateway()
    windows = [atg.window_from(5, 0x80, 0x100 + k) for k in range(5)]
    rng = random.Random(5)
    for _ in range(200):
        window = rng.choice(windows)
        kind = east_fields(gateway.request(atg.pack_request(request(window))))["kind"]
        assert kind in (atg.KIND_TRANSLATED, atg.KIND_DEFERRED)
        for missing in gateway.miss_windows():
            replays = gateway.fill(missing, 1, 1, 1, 0b0001)
            assert all(east_fields(header)["kind"] == atg.KIND_REPLAYED for header in replays)
        for tag in range(atg.TAGS_PER_BANK):
            if tag not in gateway.banks[5].free_tags:
                gateway.banks[5].free_tag(tag)
    assert not gateway.banks[5].pending


def test_invalidate_by_node_clears_only_that_node():
    gateway = mapped_gateway()
    windows = [atg.window_from(2, 9, tag) for tag in (1, 2, 3)]
    for window, node in zip(windows, (0x44, 0x55, 0x44)):
        gateway.fill(window, 1, node, 0x1, 0b0001)
    gateway.invalidate_node(0x44)
    assert [entry.valid for entry in ways_of(gateway.banks[2], 9)] == [0, 1, 0, 0]


# ECC IN THE TABLE
def test_single_error_is_corrected_in_use_and_logged():
    gateway = mapped_gateway()
    window = atg.window_from(6, 0x33, 0x4321)
    gateway.fill(window, 1, 0x155, 0x0AAAA, 0b0001, inject_mode=1, bit_a=40)
    bank = gateway.banks[6]
    assert atg.secded_decode(bank.rows[0x33][0])[1] == atg.ECC_SINGLE

    fields = east_fields(gateway.request(atg.pack_request(request(window))))
    assert (fields["kind"], fields["node"], fields["frame"]) == (atg.KIND_TRANSLATED, 0x155, 0x0AAAA)
    assert bank.ecc_events == [(0, 0x33, 0)]


def test_double_error_makes_the_way_invalid_and_a_fill_scrubs_it():
    gateway = mapped_gateway()
    windows = [atg.window_from(1, 0x10, tag) for tag in (7, 8)]
    gateway.fill(windows[0], 1, 1, 1, 0b0001)
    gateway.fill(windows[1], 1, 2, 2, 0b0001, inject_mode=2, bit_a=3, bit_b=50)
    bank = gateway.banks[1]
    bank.ecc_events.clear()

    fields = east_fields(gateway.request(atg.pack_request(request(windows[1]))))
    assert fields["kind"] == atg.KIND_DEFERRED
    assert bank.ecc_events == [(1, 0x10, 1)]

    # the fill rewrites the way of the double error as invalid, then takes it as the lowest invalid way
    replays = gateway.fill(windows[1], 1, 2, 2, 0b0001)
    assert [east_fields(header)["kind"] for header in replays] == [atg.KIND_REPLAYED]
    assert [atg.secded_decode(word)[1] for word in bank.rows[0x10]] == [atg.ECC_NONE] * 4
    assert ways_of(bank, 0x10)[1].tag == 8


def test_ecc_event_reports_double_before_single_then_lowest_way():
    bank = atg.Bank(0)
    word = atg.pack_entry(atg.Entry(1, 5, 5, 5, 1))
    bank.rows[4] = [word ^ 1, word ^ 0b11, word ^ 0b110, word]
    bank.read_row(4)
    bank.rows[4] = [word, word ^ 2, word ^ 4, word]
    bank.read_row(4)
    assert bank.ecc_events == [(1, 4, 1), (0, 4, 1)]


# HEADERS AND RESPONSES
def test_translated_header_and_response_rewrite():
    gateway = mapped_gateway()
    window = atg.window_from(4, 0xC1, 0xA5A5)
    gateway.fill(window, 1, 0x2F0, 0x15555, 0b0011)
    west = request(window, opcode=0b001_011, agent=3, transaction=0x9E, offset=0x0F0F0, attributes=0xFED)
    header = gateway.request(atg.pack_request(west))
    assert east_fields(header) == {
        "opcode": 0b001_011, "kind": atg.KIND_TRANSLATED, "requester": 0x103,
        "tag": atg.global_tag(4, 0), "node": 0x2F0, "frame": 0x15555, "offset": 0x0F0F0,
    }
    assert atg.bits(atg.without_tag(header), 61, 52) == 0

    response = gateway.response(atg.pack_east_response(atg.global_tag(4, 0), atg.STATUS_OKAY, 0x3F, 0x2A))
    assert west_fields(response) == {
        "agent": 3, "transaction": 0x9E, "status": atg.STATUS_OKAY, "opcode": 0b001_011,
        "attributes": 0xFED, "user": 0x2A,
    }
    assert 0 in gateway.banks[4].free_tags


def test_deferred_then_replayed_header():
    gateway = mapped_gateway()
    window = atg.window_from(7, 0x02, 0x0777)
    fields = east_fields(gateway.request(atg.pack_request(request(window))))
    assert fields == {"opcode": 0, "kind": atg.KIND_DEFERRED, "requester": 0x101,
                      "tag": atg.global_tag(7, 0), "node": 0, "frame": 0, "offset": 0x1ABCD}
    assert gateway.miss_windows() == [window]

    [replay] = gateway.fill(window, 1, 0x3C3, 0x12345, 0b0001)
    assert east_fields(replay) == dict(fields, kind=atg.KIND_REPLAYED, node=0x3C3, frame=0x12345)


def test_unmapped_agent_is_rejected_without_held_payload():
    gateway = mapped_gateway()
    west = request(atg.window_from(0, 0, 1), agent=50)
    fields = east_fields(gateway.request(atg.pack_request(west)))
    assert fields == {"opcode": 0, "kind": atg.KIND_REJECTED, "requester": 0, "tag": 0,
                      "node": 0, "frame": 0, "offset": 0}
    assert west_fields(gateway.banks[0].completions[0]) == {
        "agent": 50, "transaction": 0x5C, "status": atg.STATUS_FAULT, "opcode": 0,
        "attributes": 0x3A5, "user": 0,
    }


def test_permission_fault_on_hit_is_rejected_with_fault_status():
    gateway = mapped_gateway()
    window = atg.window_from(2, 0x40, 0x2)
    gateway.fill(window, 1, 1, 1, 0b0001)
    fields = east_fields(gateway.request(atg.pack_request(request(window, opcode=1 << 3))))
    assert (fields["kind"], fields["requester"], fields["tag"], fields["offset"]) == (atg.KIND_REJECTED, 0x101, 0, 0)
    assert west_fields(gateway.banks[2].completions[0])["status"] == atg.STATUS_FAULT
    assert len(gateway.banks[2].free_tags) == atg.TAGS_PER_BANK


def test_negative_fill_rejects_held_payload_with_unmapped_status():
    gateway = mapped_gateway()
    window = atg.window_from(3, 0x21, 0x0042)
    deferred = east_fields(gateway.request(atg.pack_request(request(window))))
    [header] = gateway.fill(window, 0)
    fields = east_fields(header)
    assert (fields["kind"], fields["tag"], fields["offset"]) == (atg.KIND_REJECTED, deferred["tag"], 1)
    assert (fields["node"], fields["frame"], fields["requester"]) == (0, 0, 0x101)
    assert west_fields(gateway.banks[3].completions[0])["status"] == atg.STATUS_UNMAPPED
    assert len(gateway.banks[3].free_tags) == atg.TAGS_PER_BANK


def test_fault_on_replay_is_rejected_with_held_payload():
    gateway = mapped_gateway()
    window = atg.window_from(5, 0x05, 0x0005)
    gateway.request(atg.pack_request(request(window, opcode=2 << 3)))
    [header] = gateway.fill(window, 1, 1, 1, 0b0001)
    fields = east_fields(header)
    assert (fields["kind"], fields["tag"], fields["offset"]) == (atg.KIND_REJECTED, atg.global_tag(5, 0), 1)
    assert west_fields(gateway.banks[5].completions[0])["status"] == atg.STATUS_FAULT


def test_second_miss_to_a_window_parks_without_a_miss_request():
    gateway = mapped_gateway()
    window = atg.window_from(1, 0x99, 0x0099)
    for _ in range(3):
        gateway.request(atg.pack_request(request(window)))
    assert gateway.miss_windows() == [window]
    replays = gateway.fill(window, 1, 1, 1, 0b0001)
    assert [east_fields(header)["tag"] for header in replays] == [atg.global_tag(1, k) for k in range(3)]


def test_retry_when_tags_or_pending_entries_run_out():
    gateway = mapped_gateway()
    bank = gateway.banks[0]
    for k in range(atg.PENDING_DEPTH):
        gateway.request(atg.pack_request(request(atg.window_from(0, k, 1))))
    fields = east_fields(gateway.request(atg.pack_request(request(atg.window_from(0, 200, 1)))))
    assert fields["kind"] == atg.KIND_REJECTED
    assert west_fields(bank.completions[-1])["status"] == atg.STATUS_RETRY

    window = atg.window_from(0, 201, 2)
    gateway.fill(window, 1, 1, 1, 0b0001)
    bank.free_tags.clear()
    fields = east_fields(gateway.request(atg.pack_request(request(window))))
    assert fields["kind"] == atg.KIND_REJECTED
    assert west_fields(bank.completions[-1])["status"] == atg.STATUS_RETRY


def test_release_cycles():
    assert atg.east_release_cycle(100) == 111
    assert atg.west_release_cycle(100) == 109


# GENERATED CASES
def test_committed_cases_match_the_generator(tmp_path, monkeypatch):
    committed = Path(gen_cases.__file__).resolve().parent.parent / "tests" / "cases"
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    gen_cases.main()
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names
    for name in names:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name


def test_workload_sends_four_different_banks_each_cycle():
    committed = Path(gen_cases.__file__).resolve().parent.parent / "tests" / "cases"
    lines = (committed / "workload_req.hex").read_text().splitlines()[1:]
    assert len(lines) == gen_cases.WORKLOAD_CYCLES
    for line in lines:
        valid, data = line.split("_")
        assert valid == "f"
        lanes = [atg.unpack_request(int(data, 16) >> (80 * lane) & atg.mask(80)) for lane in range(4)]
        assert len({atg.bank_of(west.window) for west in lanes}) == 4
