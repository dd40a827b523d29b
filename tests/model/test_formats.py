# ============================================================================
# test_formats.py : lane payloads, relay, fragment and packets
# ============================================================================

import random

import pytest

import pulses
import srp_model as srp


# ----------------------------------------------------------------------------
# CRC and lane messages
# ----------------------------------------------------------------------------
def test_crc_check_value():
    # CRC-32 of the ASCII string "12345678"
    assert srp.crc32_words([0x3132, 0x3334, 0x3536, 0x3738]) == 0x9AE0DAAF
    assert srp.crc_words([0x3132, 0x3334, 0x3536, 0x3738]) == [0x9AE0, 0xDAAF]


def crc16_bitwise(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021 if crc & 0x8000 else crc << 1) & 0xFFFF
    return crc


def test_crc16_check_value():
    # CRC-16/CCITT-FALSE: check value 0x29B1 for the ASCII string "123456789"
    assert crc16_bitwise(b"123456789") == 0x29B1
    words = [0x3132, 0x3334, 0x3536, 0x3738]
    assert srp.crc16_words(words) == crc16_bitwise(b"12345678") == 0xA12B


def test_message_tokens():
    payload = [0x4005, 0x1234, 0x0100]
    tokens = srp.message_tokens(payload)
    crc = srp.crc32_words(payload)
    assert tokens == ["SOF", "4005", "1234", "0100", "%04x" % (crc >> 16),
                      "%04x" % (crc & 0xFFFF), "EOF"]


@pytest.mark.parametrize("tag, words", [(0x8005, 1), (0x9005, 1), (0x6001, 1),
                                        (0x4005, 2), (0x5005, 2),
                                        (0x1005, 2), (0x2005, 2), (0x3005, 2)])
def test_crc_follows_the_type(tag, words):
    payload = [tag, 0x1234, 0x0100]
    tokens = srp.message_tokens(payload)
    assert len(tokens) == 2 + len(payload) + words
    if words == 1:
        assert int(tokens[-2], 16) == srp.crc16_words(payload)


def test_flags_and_primitives_layout():
    flags = [t % 8 for t in range(srp.TOWERS)]
    payload = srp.flags_payload(0x123456, flags)
    assert payload[0] == 0x2456
    vector = sum(w << (16 * k) for k, w in enumerate(payload[1:]))
    assert [(vector >> (3 * t)) & 7 for t in range(24)] == flags
    assert vector >> 72 == 0

    words = [srp.tower_word(t, flags[t], t + 100) for t in range(24)]
    assert words[5] == (5 << 11) | (5 << 8) | 105
    messages = srp.primitives_payloads(7, words)
    assert len(messages) == 6
    assert messages[2] == [0x3007] + words[8:12]


def test_frame_layout():
    samples = list(range(0x1000, 0x1000 + 250))
    frame = srp.frame_payload(17, 0x2ABCD, 3563, 0x00A5, samples)
    assert frame[:4] == [0x1011, 0xABCD, 0x0DEB, 0x00A5]
    assert len(frame) == srp.FRAME_WORDS
    assert frame[4 + 10 * 3 + 7] == samples[37]


# ----------------------------------------------------------------------------
# neighbor messages and relay
# ----------------------------------------------------------------------------
def test_side_message_bits():
    view = {(1, 5): 7}
    east = srp.outgoing_messages(9, view, True, True, True)["nbr_e"]
    assert east == [0x8009, 0x0E00, 0x0100]
    west = srp.outgoing_messages(9, {(2, 0): 5}, True, True, True)["nbr_w"]
    assert west == [0x8009, 5 << 12, 0x0100]
    old = srp.outgoing_messages(9, view, True, True, True, old=True)
    assert old["nbr_e"] == [0x4009, 0x0E00, 0x0100]


def test_north_message_bits():
    view = {(3, 2): 7, (2, -2): 1, (3, 7): 6}
    north = srp.outgoing_messages(1, view, True, True, True)["nbr_n"]
    assert len(north) == 1 + srp.NS_WORDS
    vector = sum(w << (16 * k) for k, w in enumerate(north[1:]))
    assert north[0] == 0x9001
    assert (vector >> 24) & 7 == 7            # own row 3 is i = 1
    assert (vector >> 36) & 1 == 1            # own part valid
    assert (vector >> 37) & 0x7FF == 0
    assert (vector >> 48) & 7 == 1            # west corner (0, 0)
    assert (vector >> (60 + 9)) & 7 == 6      # east corner (1, 1)
    assert vector >> 72 == 0b11
    # own rows fill words 0 to 2, the corners words 3 and 4
    only_own = srp.outgoing_messages(1, view, True, False, False)["nbr_n"]
    assert only_own[4:] == [0, 0] and only_own[1:4] == north[1:4]


def test_old_north_message_bits():
    view = {(3, 2): 7, (2, -2): 1, (3, 7): 6}
    north = srp.outgoing_messages(1, view, True, True, True,
                                  old=True)["nbr_n"]
    vector = sum(w << (16 * k) for k, w in enumerate(north[1:]))
    assert north[0] == 0x5001 and len(north) == 5
    assert (vector >> 24) & 7 == 7
    assert (vector >> 36) & 7 == 1
    assert (vector >> (48 + 9)) & 7 == 6
    assert vector >> 60 == 0b0111
    flags, valid = srp.decode_incoming("nbr_s", north)
    assert all(valid.values()) and flags[(-1, 2)] == 7


def test_invalid_parts_are_sent_as_zero():
    view = {cell: 7 for cell in srp.extended_cells()}
    sent = srp.outgoing_messages(3, view, False, False, True)
    assert sent["nbr_e"] == [0x8003, 0, 0]
    vector = sum(w << (16 * k) for k, w in enumerate(sent["nbr_s"][1:]))
    assert vector & ((1 << 60) - 1) == 0
    assert vector >> 60 == (1 << 13) | 0xFFF


def test_relay_round_trip():
    """Nine boards exchange side messages, then the middle board receives
    its four messages; its extended map must be the true one."""
    rng = random.Random(5)
    truth = {(r, c): rng.randrange(8) for r in range(-4, 8)
             for c in range(-6, 12)}
    offsets = [(dr, dc) for dr in (-4, 0, 4) for dc in (-6, 0, 6)]
    own = {}
    for dr, dc in offsets:
        own[(dr, dc)] = {(r, c): truth[(r + dr, c + dc)]
                         for r in range(4) for c in range(6)}

    side = {}
    for dr, dc in offsets:
        side[(dr, dc)] = srp.outgoing_messages(0, own[(dr, dc)], True,
                                               True, True)
    views = {}
    for dr, dc in offsets:
        view = dict(own[(dr, dc)])
        for link, (ndr, ndc) in (("nbr_e", (0, 6)), ("nbr_w", (0, -6))):
            sender = (dr + ndr, dc + ndc)
            if sender in side:
                message = side[sender][srp.LINK_OPPOSITE[link]]
                flags, valid = srp.decode_incoming(link, message)
                assert all(valid.values())
                view.update(flags)
        views[(dr, dc)] = view

    extended = dict(own[(0, 0)])
    for link, offset in srp.LINK_OFFSET.items():
        sent = srp.outgoing_messages(0, views[offset], True, True, True)
        flags, valid = srp.decode_incoming(link, sent[srp.LINK_OPPOSITE[link]])
        assert all(valid.values())
        extended.update(flags)
    assert extended == {cell: truth[cell] for cell in srp.extended_cells()}


def test_incoming_payload_matches_decode():
    rng = random.Random(3)
    truth = {cell: rng.randrange(8) for cell in srp.extended_cells()}
    for link in srp.LINKS:
        valid = {p: True for p in srp.LINK_PARTS[link]}
        flags, got = srp.decode_incoming(
            link, srp.incoming_payload(link, 4, truth, valid))
        assert got == valid
        for part in srp.LINK_PARTS[link]:
            for cell in srp.part_cells(part):
                assert flags[cell] == truth[cell]


# ----------------------------------------------------------------------------
# configuration messages
# ----------------------------------------------------------------------------
def test_sent_configuration_fields():
    cfg = srp.Config(map_deadline=700, relay_deadline=580,
                     class_table=0xA950, window_5x5=True,
                     neighbor_absent=(1 << srp.PART_BIT["N"])
                     | (1 << srp.PART_BIT["W"]))
    north = srp.sent_config(cfg, "nbr_n")
    assert north == [0x6001, 700, 580, 0xA950, 0x0001 | 0x10 | 0x20]
    assert srp.sent_config(cfg, "nbr_w") == [0x6001, 700, 580, 0xA950,
                                             0x11]
    assert srp.sent_config(cfg, "nbr_e") == [0x6001, 700, 580, 0xA950, 1]
    tokens = srp.message_tokens(north)
    assert len(tokens) == 8 and int(tokens[-2], 16) == \
        srp.crc16_words(north)


def test_agreeing_neighbors_agree_with_each_other():
    # a board and its north neighbor, each taking the other as present,
    # with the north neighbor's west neighbor absent
    own = srp.Config(neighbor_absent=1 << srp.PART_BIT["NW"])
    north = srp.Config(neighbor_absent=1 << srp.PART_BIT["W"])
    received = srp.sent_config(north, "nbr_s")
    assert received == srp.agreeing_config(own, "nbr_n")
    assert srp.config_differences(own, "nbr_n", received) == 0
    assert srp.config_differences(north, "nbr_s",
                                  srp.sent_config(own, "nbr_n")) == 0


@pytest.mark.parametrize("index, value, field", [
    (0, 0x6002, srp.FIELD_VERSION), (1, 751, srp.FIELD_MAP_DEADLINE),
    (2, 607, srp.FIELD_RELAY_DEADLINE), (3, 0xAA51, srp.FIELD_CLASS_TABLE),
    (4, 0x0001, srp.FIELD_WINDOW), (4, 0x0010, srp.FIELD_ABSENCE),
    (4, 0x0020, srp.FIELD_ABSENCE), (4, 0x0040, srp.FIELD_ABSENCE)])
def test_each_field_difference(index, value, field):
    cfg = srp.Config()
    payload = srp.agreeing_config(cfg, "nbr_n")
    payload[index] = value
    assert srp.config_differences(cfg, "nbr_n", payload) == field
    # west and east are not compared on a side lane
    if index == 4 and value in (0x20, 0x40):
        assert srp.config_differences(cfg, "nbr_e", payload) == 0


def test_own_absent_part_differs():
    cfg = srp.Config(neighbor_absent=1 << srp.PART_BIT["E"])
    assert srp.config_differences(cfg, "nbr_e", srp.agreeing_config(
        cfg, "nbr_e")) == srp.FIELD_ABSENCE
    assert not srp.link_present(cfg, "nbr_e")


def test_agreement_latch_and_status_word():
    cfg = srp.Config()
    lane = srp.ConfigAgreement("nbr_e")
    assert lane.report(cfg) == (srp.STATE_NONE, 0)
    wrong = srp.agreeing_config(cfg, "nbr_e")
    wrong[1] += 1
    lane.stored = wrong
    lane.settle(cfg, False)
    assert lane.report(cfg) == (srp.STATE_DIFFERS, srp.FIELD_MAP_DEADLINE)
    lane.settle(cfg, True)
    lane.stored = srp.agreeing_config(cfg, "nbr_e")
    lane.settle(cfg, True)
    assert lane.live(cfg) == (srp.STATE_AGREED, 0)
    assert lane.report(cfg) == (srp.STATE_DIFFERS, srp.FIELD_MAP_DEADLINE)
    lane.settle(cfg, False)
    assert lane.report(cfg) == (srp.STATE_AGREED, 0)
    lane.older = True
    assert lane.report(cfg) == (srp.STATE_OLDER, 0)
    word = srp.config_status_word([(1, 0), (2, 0x08), (0, 0), (3, 0x80)])
    assert word == 0x03000A01


def test_offset_monitor_blocks():
    monitor = srp.OffsetMonitor()
    assert monitor.registers() == (0x00007FFF, 0xFFFF8000)
    late = [monitor.measure(100 + k % 7, 90) for k in range(srp.OFFSET_BLOCK)]
    assert late == [False] * 63 + [True] and monitor.late
    assert monitor.registers() == (100, 106)
    late = [monitor.measure(-5, 90) for _ in range(srp.OFFSET_BLOCK)]
    assert not any(late) and not monitor.late
    assert monitor.registers() == (0xFFFFFFFB, 106)
    monitor.measure(40000, 90)
    assert monitor.registers()[1] == 0x7FFF
    monitor.clear()
    assert monitor.registers() == (0x00007FFF, 0xFFFF8000)


# ----------------------------------------------------------------------------
# zero suppression
# ----------------------------------------------------------------------------
def filter_config():
    return srp.Config(table=(336,) * srp.TABLE_ENTRIES,
                      weights=tuple(w & 0xFFFF for w in pulses.WEIGHTS))


def frame_with(crystals):
    samples = []
    for c in range(srp.CRYSTALS):
        samples += crystals.get(c, [0x1000 | pulses.PEDESTAL] * 10)
    return srp.frame_payload(0, 0, 0, 0, samples)


def crystal(deviation):
    return [0x1000 | (pulses.PEDESTAL + d) for d in deviation]


def test_filter_threshold_edge():
    cfg = filter_config()
    exact = crystal([0, 0, 0, 0, 0, 9, 2, 0, 0, 0])        # 324 + 36 = 360
    assert srp.crystal_sum(cfg, exact) == 360
    equal = crystal([12, 0, -12, 0, 0, 9, 0, 0, 0, 0])     # 324 + 12
    below = crystal([11, 0, -11, 0, 0, 9, 0, 0, 0, 0])     # 324 + 11
    assert srp.crystal_sum(cfg, equal) == 336
    assert srp.crystal_sum(cfg, below) == 335
    mask = srp.keep_mask(cfg, frame_with({3: equal, 4: below}), 0)
    assert mask == 1 << 3


def test_filter_takes_each_crystal_entry():
    equal = crystal([12, 0, -12, 0, 0, 9, 0, 0, 0, 0])     # 336
    frame = frame_with({c: equal for c in range(srp.CRYSTALS)})
    cfg = filter_config().with_entries({(7, c): 336 + c % 2
                                        for c in range(srp.CRYSTALS)})
    odd = sum(1 << c for c in range(srp.CRYSTALS) if c % 2 == 0)
    assert srp.keep_mask(cfg, frame, 7) == odd
    assert srp.keep_mask(cfg, frame, 6) == (1 << 25) - 1
    cfg = cfg.with_entries({(7, 4): -1, (7, 0): 0x7FFFFFFF})
    assert srp.keep_mask(cfg, frame, 7) == odd ^ 1


def test_table_addresses():
    assert srp.table_address(0, 0) == 0x2000
    assert srp.table_address(23, 24) == 0x2000 + 32 * 23 + 24
    assert srp.table_entry(0x2000 + 32 * 5 + 3) == (5, 3)
    for addr in (0x2000 + 25, 0x2000 + 32 * 7 + 31, 0x2300, 0x23FF, 0x1FFF,
                 0x1010, 0x1011, 0x1012):
        assert srp.table_entry(addr) is None
    cfg = srp.Config().with_entries({(5, 3): 0x80000000})
    assert cfg.threshold(5, 3) == -2**31
    assert (srp.table_address(5, 3), 0x80000000) in cfg.table_registers()
    assert len(cfg.table_registers()) == 600
    assert all(addr < 0x2000 for addr, _ in cfg.cfg_registers())


def test_filter_gain_switch_and_signs():
    cfg = filter_config()
    switched = crystal([0] * 10)
    switched[7] = (2 << 12) | 0x0FF
    negative = crystal([40, 40, 40, 0, 0, 0, 0, 0, 0, 0])
    assert srp.crystal_sum(cfg, negative) == -40 * 64
    mask = srp.keep_mask(cfg, frame_with({0: switched, 24: negative}), 0)
    assert mask == 1


def test_filter_uses_unsigned_adc_and_full_weights():
    cfg = srp.Config(table=(0x7FFFFFFF,) * srp.TABLE_ENTRIES,
                     weights=(0x7FFF,) * 10)
    top = [0x1FFF] * 10
    assert srp.crystal_sum(cfg, top) == 10 * 0x7FFF * 0xFFF
    cfg = srp.Config(table=(0x80000000,) * srp.TABLE_ENTRIES,
                     weights=(0x8000,) * 10)
    assert srp.crystal_sum(cfg, top) == -10 * 0x8000 * 0xFFF
    assert srp.keep_mask(cfg, frame_with({0: top}), 0) == (1 << 25) - 1


# ----------------------------------------------------------------------------
# fragment and packets
# ----------------------------------------------------------------------------
def hand_record():
    own = [0] * srp.TOWERS
    own[0] = 4
    own[23] = 2
    frames = []
    for u in range(srp.UNITS):
        samples = [0x1000 | pulses.PEDESTAL] * 250
        frames.append(srp.frame_payload(u, 0x12345, 77, u, samples))
    kept = crystal([0, 0, 0, 0, 0, 20, 0, 0, 0, 0])
    frames[23][4:14] = kept
    frames[23][4 + 240:4 + 250] = kept
    frames[6] = None
    words = [srp.tower_word(t, own[t], t) for t in range(srp.TOWERS)]
    return srp.EventRecord(event=0x12345, bx=77, own_flags=own,
                           tower_words=words, part_state=dict(
                               (p, srp.PRESENT) for p in srp.PARTS),
                           neighbor_flags={}, frames=frames)


def test_fragment_layout():
    cfg = filter_config()
    cfg.board_id = 0x5A
    record = hand_record()
    words = srp.build_fragment(cfg, record)
    length = 41 + 3 * 255 + 3 + 20 + 1
    assert len(words) == length
    assert words[:11] == [0xE15A, 0x0001, 0x2345, 77, 0x0000, 0x0040, 0,
                          0, 0, 0, length]
    assert words[11:35] == record.tower_words
    assert words[35:41] == [0x0046, 0x4400, 0, 0, 0, 0x1000]
    assert words[41] == 0x4000
    assert words[42:42 + 254] == record.frames[0]
    assert [words[41 + 255 * k] for k in range(3)] == [0x4000, 0x4001,
                                                      0x4007]
    zs = 41 + 3 * 255
    assert words[zs:zs + 3] == [0x8017, 0x0001, 0x0100]
    assert words[zs + 3:zs + 13] == record.frames[23][4:14]
    assert words[-1] == 0xF345
    event, sections = srp.fragment_sections(words)
    assert event == 0x12345 and sorted(sections) == [0, 1, 7, 23]


def test_fragment_status_word():
    cfg = srp.Config(window_5x5=True)
    record = hand_record()
    record.tower_words = None
    record.part_state["SW"] = srp.MISSING
    record.part_state["N"] = srp.ABSENT
    record.made_at_deadline = True
    words = srp.build_fragment(cfg, record)
    assert words[4] == (1 << 1) | (1 << (2 + 5)) | (1 << 10) | (1 << 11)
    assert words[11:35] == [t << 11 for t in range(24)]


def test_packet_cutting():
    words = list(range(830))
    packets = srp.cut_packets(words, 0x12345, 0xFFFF)
    assert [len(p) for p in packets] == [4 + 732, 4 + 98]
    assert packets[0][:4] == [0x0001, 0x2345, 0xFFFF, 1464]
    assert packets[1][:4] == [0x8101, 0x2345, 0x0000, 196]
    assert sum((p[4:] for p in packets), []) == words
    single = srp.cut_packets(list(range(42)), 3, 9)
    assert single[0][:4] == [0x8000, 3, 9, 84]


def test_largest_fragment_fits_sixteen_packets():
    words = 41 + 24 * 255 + 1
    assert len(srp.cut_packets(list(range(words)), 0, 0)) == 9
    with pytest.raises(ValueError):
        srp.cut_packets(list(range(17 * 732)), 0, 0)


def test_wire_bytes():
    assert srp.packet_wire_bytes(1464) == 8 + 14 + 20 + 8 + 8 + 1464 + 4 + 12
    assert srp.packet_wire_bytes(2) == 8 + 14 + 46 + 4 + 12


# ----------------------------------------------------------------------------
# broken input
# ----------------------------------------------------------------------------
def test_broken_fragment_is_rejected():
    words = srp.build_fragment(filter_config(), hand_record())
    srp.fragment_sections(words)
    for index, value in ((10, words[10] + 1), (-1, 0xF000),
                         (41 + 255, 0xC001), (0, 0xE000)):
        broken = list(words)
        broken[index] = value
        with pytest.raises(ValueError):
            srp.fragment_sections(broken)
