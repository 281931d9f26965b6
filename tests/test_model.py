"""Hand-computed checks of the reference model in model/wfq_model.py."""

import filecmp
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import wfq_model as m  # noqa: E402


# Weight reciprocal

@pytest.mark.parametrize("weight, expected", [
    (0, 65280), (1, 65280), (2, 32640), (7, 9325), (128, 510), (255, 256),
])
def test_recip(weight, expected):
    assert m.recip(weight) == expected


def test_largest_step_fits_24_bits():
    assert 257 * m.recip(1) == 16776960
    assert 257 * m.recip(1) < 1 << 24


# Header parse

@pytest.mark.parametrize("fmt, length, credits", [
    (0b011, 0, 256),     # 1024 dwords
    (0b010, 1, 1),
    (0b010, 4, 1),
    (0b011, 5, 2),
    (0b010, 1023, 256),
    (0b000, 128, 0),     # read: no data whatever the length
    (0b001, 0, 0),
    (0b110, 2, 1),       # data follows Fmt[1] only
])
def test_data_credits(fmt, length, credits):
    hdr = m.make_header(fmt, 0, length, rest=(1 << 128) - 1)
    assert m.data_credits(hdr) == credits
    assert m.cost(hdr) == credits + 1


def test_egress_header_rebuilds_dw1_id():
    hdr = 0x40000001_AAAABBBB_CCCCDDDD_EEEEFFFF
    out = m.egress_header(hdr, 0x13, 0xA5)
    assert out == 0x40000001_A513BBBB_CCCCDDDD_EEEEFFFF


def test_egress_header_clears_bit_7_of_the_function():
    hdr = 0x00000000_FFFFFFFF_00000000_00000000
    assert m.egress_header(hdr, 0xFF, 0x00) == 0x00000000_007FFFFF_00000000_00000000


def test_config_header_fields():
    hdr = m.config_header(0x108, 0x5A, rest=(1 << 128) - 1)
    assert m.dword(hdr, 2) == 0x108
    assert m.dword(hdr, 3) == 0x5A
    assert m.dword(hdr, 0) == 0xFFFFFFFF


# Tags

@pytest.mark.parametrize("a, b, before", [
    (5, 6, True), (6, 5, False), (5, 5, False),
    (0xFFFFFFF0, 0x10, True),
    (0x10, 0xFFFFFFF0, False),
    (0x00000000, 0x80000000, True),
    (0x7FFFFFFF, 0x00000000, False),
])
def test_tag_before(a, b, before):
    assert m.tag_before(a, b) is before


@pytest.mark.parametrize("tag, vtime, stale", [
    (0x20000000, 0x60000000, True),
    (0x40000000, 0x60000000, False),
    (0x00000000, 0x7FFFFFFF, True),
    (0xB0000000, 0x10000000, True),
    (0x60000000, 0x10000000, False),
])
def test_tag_stale(tag, vtime, stale):
    assert m.tag_stale(tag, vtime) is stale


@pytest.mark.parametrize("func, num_funcs, position", [
    (0, 128, 0), (4, 128, 1), (5, 128, 33), (127, 128, 127), (127, 96, 103),
])
def test_tree_position(func, num_funcs, position):
    assert m.tree_position(func, num_funcs) == position


# Arbiter

def open_model(num_funcs=128):
    model = m.WfqModel(num_funcs)
    for address in range(0x100, 0x106):
        model.configure(address, 0)
    return model


def test_weights_two_to_one():
    # f0 weight 2 (step 65280), f1 weight 1 (step 130560): tags 65280, 130560,
    # then f0 at 130560 wins the tie on its lower tree position; the fifth grant
    # starts at 195840, which is the last V
    model = open_model()
    model.configure(0, 2)
    hdr = m.posted_write(2)
    for func in (0, 1):
        for _ in range(4):
            model.accept(hdr, func, m.CLASS_POSTED)
    order = [model.grant()[0] for _ in range(6)]
    assert order == [0, 0, 1, 0, 0, 1]
    assert model.vtime == 3 * 65280


def test_macro_accesses_of_a_short_queue():
    # three headers of one function: three bank writes and one copy I read, then
    # three grants with five bank reads, three copy G reads and the emptying state
    # write; a weight for the idle function reads both copies and writes both
    model = open_model()
    start = model.accesses.state_writes
    hdr = m.posted_write(2)
    for _ in range(3):
        model.accept(hdr, 5, m.CLASS_POSTED)
    for _ in range(3):
        model.grant()
    counts = model.accesses
    assert (counts.bank_writes, counts.bank_reads) == (3, 5)
    assert (counts.copy_i_reads, counts.copy_g_reads) == (1, 3)
    assert counts.state_writes - start == 1
    model.configure(5, 4)
    assert (counts.copy_i_reads, counts.copy_g_reads, counts.state_writes - start) == (2, 4, 2)
    assert counts.clock_edges() == 3 + 5 + 2 + 4 + 2 * (start + 2)


def test_start_tag_takes_virtual_time_after_idle():
    model = open_model()
    hdr = m.posted_write(2)
    model.accept(hdr, 0, m.CLASS_POSTED)
    model.grant()
    assert model.funcs[0].last_tag == 130560
    model.vtime = 500000
    model.accept(hdr, 0, m.CLASS_POSTED)
    assert model.funcs[0].head_tag == 500000 + 130560


def test_expired_function_starts_at_virtual_time_across_the_wrap():
    # V has run 5/8 of the ring past the last tag, which then looks like the future
    model = open_model()
    model.funcs[2].last_tag = 0x10000000
    model.vtime = 0x70000000
    model._update_expiry()
    model.vtime = 0xB0000000
    model.accept(m.posted_write(2), 2, m.CLASS_POSTED)
    assert model.funcs[2].head_tag == 0xB0000000 + 130560


def test_egress_of_the_model():
    model = open_model()
    model.accept(m.config_header(0x108, 0xC3), 0, m.CLASS_CONFIG)
    hdr = 0x4A000010_12345678_9ABCDEF0_0F1E2D3C
    model.accept(hdr, 77, m.CLASS_COMPLETION)
    func, out, cls = model.grant()
    assert (func, cls) == (77, m.CLASS_COMPLETION)
    assert out == 0x4A000010_C34D5678_9ABCDEF0_0F1E2D3C


def test_out_of_range_function_is_dropped():
    model = open_model(num_funcs=96)
    model.accept(m.posted_write(2), 100, m.CLASS_POSTED)
    model.accept(m.posted_write(2), 200, m.CLASS_POSTED)
    assert model.drops == [100, 200]
    assert model.grant() is None


def test_weight_of_missing_function_is_ignored():
    model = open_model(num_funcs=96)
    model.configure(100, 9)
    model.configure(20, 0)
    assert model.funcs[100].recip == 65280
    assert model.funcs[20].recip == 65280


def test_functions_96_to_127_are_served_at_128():
    model = open_model(num_funcs=128)
    model.configure(127, 4)
    for func in (96, 127, 128, 200):
        model.accept(m.posted_write(2), func, m.CLASS_POSTED)
    assert model.drops == [128, 200]
    assert model.funcs[127].recip == 16320
    assert sorted(model.grant()[0] for _ in range(2)) == [96, 127]
    assert model.grant() is None


def test_stage1_groups_stay_in_one_quarter_at_both_counts():
    # the four functions of a group take four neighbouring tree positions
    for num_funcs in (96, 128):
        for func in range(0, num_funcs, 16):
            for quarter in range(4):
                group = [func + quarter + 4 * j for j in range(4)]
                positions = [m.tree_position(f, num_funcs) for f in group]
                assert positions[0] % 4 == 0
                assert positions == list(range(positions[0], positions[0] + 4))
                assert len({m.stage1_group(f) for f in group}) == 1


def test_new_weight_waits_for_the_next_head():
    model = open_model()
    hdr = m.posted_write(2)
    model.accept(hdr, 4, m.CLASS_POSTED)
    model.accept(hdr, 4, m.CLASS_POSTED)
    model.configure(4, 4)
    assert model.funcs[4].head_tag == 130560
    model.grant()
    assert model.funcs[4].head_tag == 130560 + 2 * 16320


# Credits

def test_no_credit_before_configuration():
    gate = m.CreditGate()
    assert not gate.eligible(m.CLASS_POSTED, 1)
    assert not gate.eligible(m.CLASS_NONPOSTED, 0)
    gate.write_limit("nph", 4)
    assert gate.eligible(m.CLASS_NONPOSTED, 0)
    assert not gate.eligible(m.CLASS_NONPOSTED, 1)
    assert gate.eligible(m.CLASS_CONFIG, 0)


def test_limit_rewrite_adds_the_difference():
    gate = m.CreditGate()
    gate.write_limit("ph", 2)
    gate.write_limit("pd", 0)
    gate.consume(m.CLASS_POSTED, 7)
    gate.consume(m.CLASS_POSTED, 7)
    assert not gate.eligible(m.CLASS_POSTED, 7)
    gate.write_limit("ph", 5)
    assert gate.available["ph"] == 3
    assert gate.eligible(m.CLASS_POSTED, 256)


def test_two_nonposted_data_credits_pass_reads():
    gate = m.CreditGate()
    gate.write_limit("nph", 8)
    gate.write_limit("npd", 2)
    assert gate.eligible(m.CLASS_NONPOSTED, 0)
    assert gate.eligible(m.CLASS_NONPOSTED, 2)
    assert not gate.eligible(m.CLASS_NONPOSTED, 3)


def test_credit_stall_holds_order():
    model = m.WfqModel()
    model.configure(0x100, 1)
    model.configure(0x101, 0)
    model.configure(0x104, 0)
    model.configure(0x105, 0)
    model.accept(m.posted_write(2), 0, m.CLASS_POSTED)
    model.accept(m.posted_write(3), 0, m.CLASS_POSTED)
    cpl = m.make_header(0b010, 0b01010, 64)
    model.accept(cpl, 1, m.CLASS_COMPLETION)
    assert model.grant()[0] == 0
    assert model.grant()[0] == 1
    assert model.grant() is None
    model.credits.give_back("ph", 1)
    func, out, _ = model.grant()
    assert func == 0 and m.data_credits(out) == 2


# Shares and bounds

def test_fluid_shares_follow_weight_over_cost():
    shares = m.fluid_shares({0: (4, 2), 1: (2, 2), 2: (4, 4)})
    assert shares[0] == pytest.approx(0.5)
    assert shares[1] == pytest.approx(0.25)
    assert shares[2] == pytest.approx(0.25)


def test_ideal_order_matches_fluid_shares():
    flows = m.rate24_flows()
    order = m.ideal_order(flows, 4600)[600:]
    for func, share in m.fluid_shares(flows).items():
        assert abs(order.count(func) - 4000 * share) <= 2


def test_stage1_groups():
    assert m.stage1_group(0) == m.stage1_group(4) == m.stage1_group(12)
    assert m.stage1_group(1) != m.stage1_group(0)
    assert m.stage1_group(16) != m.stage1_group(0)
    groups = {m.stage1_group(f) for f in m.SPREAD24}
    assert len(groups) == 12


def test_capped_shares_of_the_heavy_adjacent_case():
    # 0 to 3 held at 1/13 by the loop; their groups then ask for 47/260,
    # under the 1/5 a group allows, so the lights share the rest equally
    shares, held = m.capped_shares(m.review14_flows())
    assert held == set(range(4))
    for func in range(4):
        assert shares[func] == pytest.approx(1 / 13)
    for func in range(4, 24):
        assert shares[func] == pytest.approx(9 / 260)


def test_capped_shares_without_limits_are_fluid():
    flows = m.rate24_flows()
    shares, held = m.capped_shares(flows)
    assert held == set()
    assert shares == pytest.approx(m.fluid_shares(flows))


def test_vtime_per_cycle():
    # 24 functions of step 130560 share the grants, so V moves 130560 / 24 a cycle
    assert m.vtime_per_cycle(m.refill_flows()) == pytest.approx(5440)
    assert m.pipe_term(m.refill_flows()) == 40 * 5440 + 1


def test_service_bound():
    # two steps of each function, and the virtual time of 40 cycles twice
    assert m.service_bound(130560, 65280, 217601) == 2 * 195840 + 2 * 217601


def test_counts_and_tolerance():
    counts, tolerance, held = m.expected_counts(m.refill_flows(), 2400)
    assert set(counts.values()) == {100}
    # (2 x 130560 + 2 x 217601) / 130560 rounds up to 6, plus 1
    assert set(tolerance.values()) == {7}
    assert held == set()


def test_weight_change_can_be_seen():
    before, tol_before, _ = m.expected_counts(m.weights_flows(False), 3000)
    after, tol_after, _ = m.expected_counts(m.weights_flows(True), 3000)
    assert after[6] - before[6] > tol_after[6] + tol_before[6]


def test_case_files_are_current(tmp_path):
    m.generate(str(tmp_path))
    folder = os.path.join(ROOT, "tests", "cases")
    for name in sorted(os.listdir(tmp_path)):
        assert filecmp.cmp(os.path.join(tmp_path, name), os.path.join(folder, name),
                           shallow=False), name
