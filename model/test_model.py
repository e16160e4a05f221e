"""Unit tests of the reference model's primitives against values worked by hand."""

import numpy as np

import plr_model as m


def test_sat24():
    assert m.sat24(0) == 0
    assert m.sat24(8388607) == 8388607
    assert m.sat24(8388608) == 8388607
    assert m.sat24(-8388608) == -8388608
    assert m.sat24(-8388613) == -8388608


def test_sat24_accumulation():
    # the largest wiped-off value is 128, and 65,536 of them pass 2^23 - 1
    terms = np.full(65536, 128, dtype=np.int64)
    assert m.Chip._accumulate(0, terms) == 8388607
    assert m.Chip._accumulate(0, -terms) == -8388608
    # saturated sums come back with the first term of the other sign
    terms = np.array([8388600, 100, -50], dtype=np.int64)
    assert m.Chip._accumulate(0, terms) == 8388557


def test_ratio():
    assert m.ratio(1, 2) == 16384
    assert m.ratio(-1, 2) == -16384
    assert m.ratio(1, 3) == 10922
    assert m.ratio(-1, 3) == -10922
    assert m.ratio(5, 0) == 0
    assert m.ratio(3, 2) == 32767
    assert m.ratio(-3, 2) == -32767
    # a 26-bit divisor shifts both sides right by two
    assert m.ratio(1 << 24, 1 << 25) == 16384
    assert m.ratio(7, (1 << 25) + 3) == 0
    assert m.ratio(-(1 << 24) - 3, (1 << 25) + 3) == -16384


def test_envelope():
    assert m.env(3, -4) == 5
    assert m.env(-7, 0) == 7
    assert m.env(5, 5) == 7


def test_asr32():
    assert m.asr32(0x80000000, 4) == 0xF8000000
    assert m.asr32(0x7FFF0000, 16) == 0x00007FFF
    assert m.asr32(0xFFFF0000, 31) == 0xFFFFFFFF


def test_gold_code_first_chips():
    # G1 starts at all ones, so its first ten outputs are ones. G2 from seed 1 has
    # stage 1 set alone, which reaches stage 10 at the tenth chip.
    code = m.gold_code(1)
    assert list(code[:10]) == [1, 1, 1, 1, 1, 1, 1, 1, 1, 0]
    # equal start states cancel for ten chips
    assert list(m.gold_code(0x3FF)[:10]) == [0] * 10
    # chip 0 is the XOR of the two stage-10 bits
    assert m.gold_code(0x200)[0] == 0
    assert m.gold_code(0x1FF)[0] == 1


def test_gold_code_sequences():
    # both registers are maximal length, so each repeats after 1,023 chips exactly
    g1 = m.lfsr_bits(0x3FF, (3, 10), 2046)
    g2 = m.lfsr_bits(0x155, (2, 3, 6, 8, 9, 10), 2046)
    assert g1[:1023] == g1[1023:]
    assert g2[:1023] == g2[1023:]
    assert sum(g1[:1023]) == 512
    assert sum(g2[:1023]) == 512
    # the eleventh output is the first feedback bit, s3 ^ s10 of the start
    assert g1[10] == 0


def test_hop_permutation_zero_table():
    # a zero table leaves four rotations by eight, which is the identity
    table = [0] * 128
    assert m.hop_mix(0x12345678, 0, table) == 0x12345678
    assert m.burst_slot(0x12345678, 3, table, 8) == (0x12345678 ^ 3) % 8


def test_hop_permutation_constant_table():
    # each round sets bit 0, which the rotations carry to bits 8, 16 and 24
    table = [0xFF000001] * 128
    assert m.hop_mix(0xCAFE0000, 5, table) == 0xCAFE0005 ^ 0x01010101


def test_hop_permutation_indexed_table():
    # T[i] = i. Rounds: 0x80000000 takes T[0x40] and rotates to 0x00004080, two
    # rounds take T[0] and give 0x40800000, the last takes T[0x20].
    table = list(range(128))
    x = m.hop_mix(0x80000000, 0, table)
    assert x == 0x80002040
    assert m.burst_slot(0x80000000, 0, table, 8) == 0
    assert m.burst_slot(0x80000000, 0, table, 13) == 2147491904 % 13


def test_frame_len_rules():
    assert m.effective_frame_len(5, False) == 8
    assert m.effective_frame_len(100, False) == 64
    assert m.effective_frame_len(13, False) == 13
    assert m.effective_frame_len(13, True) == 8
    assert m.effective_frame_len(23, True) == 16
    assert m.effective_slot_len(512) == 1024
    assert m.effective_slot_len(70000) == 70000 & 0xFFFF


def test_loop_filter():
    # CARR_ON, CODE_ON, AID_ON with kp 2, ki 4, kd 3, ka 6
    gain = (1 << 31) | (1 << 30) | (1 << 29) | (6 << 15) | (3 << 10) | (4 << 5) | 2
    carr, code, step = m.loop_filter(gain, -16384, 8192, 1000, 1000, 5000)
    assert carr == 1000 + (8192 << 12)
    assert step == 8192 << 14
    assert code == (5000 + (8192 << 6) - (16384 << 13)) & m.MASK32
    # open loops leave the words as they are
    assert m.loop_filter(0, 123, 456, 77, 70, 9) == (77, 9, 0)


def test_record_layout():
    words = m.record_words(5, 1, 130, 0x2345678, 0x1234, 0xDEADBEEF, -2, 3)
    assert words[0] == 0xA0000000 | (1 << 27) | (5 << 23) | (2 << 16) | 0xFFFF
    assert words[3] == 0xFFFE0003


def test_open_loop_phases():
    # a silent input leaves zero sums, and the phases advance by 8,192 steps
    chip = m.Chip()
    chip.write(m.CTRL, m.CTRL_ALL_SLOT)
    chip.write(m.CH_ENABLE, 1)
    chip.write(m.CH_UNGATED, 1)
    chip.write(m.carr_init_addr(0), 0x01000001)
    chip.write(m.code_init_addr(0), 0x40000000)
    zeros = np.zeros(8192, dtype=np.int64)
    result = chip.run(zeros, zeros, 8192)
    (record,) = result.records
    assert record.sample == 8191
    assert record.words[0] == 0xA8000000
    assert record.words[2] == (8192 * 0x01000001) & m.MASK32
    assert record.words[1] == ((8192 * 0x40000000) % m.CODE_MOD) >> 11


def test_id_by_release():
    for release in ("1.0", "1.1", "1.2", "1.3"):
        assert m.Chip(release).read(m.ID) == 0x504C5201
    assert m.Chip("1.4").read(m.ID) == 0x504C5202
    assert m.Chip().read(m.ID) == 0x504C5202
    # case files keep release 1.0's ID as their magic word
    assert m.ID_VALUE == 0x504C5201


def test_drops_saturate():
    chip = m.Chip()
    for _ in range(65535):
        chip.cycle(sample_dropped=True)
    assert chip.read(m.DROPS) == 0x0000FFFF
    chip.cycle(sample_dropped=True, record_dropped=True)
    assert chip.read(m.DROPS) == 0x0001FFFF


def clear_against_drop(release, start, sample, record):
    chip = m.Chip(release)
    chip.drops_samples = start
    chip.drops_records = start
    chip.cycle(sample_dropped=sample, record_dropped=record, write=(m.DROPS, 0))
    return chip


def test_drops_clear_in_drop_cycle():
    # from release 1.4 the drop counts, so the field restarts at 1, at 0xFFFF too
    for start in (7, 0xFFFE, 0xFFFF):
        assert clear_against_drop("1.4", start, True, False).read(m.DROPS) == 0x00000001
        chip = clear_against_drop("1.4", start, False, True)
        assert chip.read(m.DROPS) == 0x00010000
        assert chip.overflow
    # releases 1.0 to 1.3 lose it, while OVERFLOW is set
    for start in (7, 0xFFFF):
        assert clear_against_drop("1.3", start, True, False).read(m.DROPS) == 0
        chip = clear_against_drop("1.3", start, False, True)
        assert chip.read(m.DROPS) == 0
        assert chip.overflow


def test_drops_clear_next_to_drop():
    chip = m.Chip()
    chip.drops_samples = 0xFFFF
    chip.cycle(write=(m.DROPS, 0))
    chip.cycle(sample_dropped=True)
    assert chip.read(m.DROPS) == 1
    chip.cycle(sample_dropped=True)
    chip.cycle(write=(m.DROPS, 0))
    assert chip.read(m.DROPS) == 0


def test_overflow_clear_against_drop():
    chip = m.Chip()
    chip.cycle(record_dropped=True)
    chip.cycle(record_dropped=True, write=(m.STATUS, m.STATUS_OVERFLOW))
    assert chip.overflow
    chip.write(m.STATUS, m.STATUS_OVERFLOW)
    assert not chip.overflow
