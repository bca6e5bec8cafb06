"""Unit tests of the reference model and the vector generator."""

import sys
import tomllib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_vectors as g  # noqa: E402
import tsf_model as m  # noqa: E402

T0 = 600


def started(until=T0 + 10):
    block = m.Block()
    block.release_reset(40)
    block.frame_ref(T0)
    block.run(until)
    return block


def assign(block, port, ctx, slots, out, tag=None, page=1):
    """Write one context's slots into a page, as the ring would."""
    now = block.now
    node = m.slice_node(port)
    for index, slot in enumerate(slots):
        following = slots[(index + 1) % len(slots)]
        assert block.write(now, m.NODE_FABRIC, m.calendar_address(port, page, slot), 0x8000 | out) == m.ST_DONE
        assert block.write(now, node, m.slot_map_address(page, slot), 0x8000 | (ctx << 8) | following) == m.ST_DONE
        if tag is not None:
            assert block.write(now, m.slice_node(out), m.slot_tag_address(page, slot), 0x8000 | (tag << 8)) == m.ST_DONE
    assert block.write(now, node, m.context_address(ctx, f"POINTER{page}"), 0x8000 | slots[0]) == m.ST_DONE


def arm(block):
    return block.write(block.now, m.NODE_TOP, m.TOP_CONTROL, 1)


def switched(port=0, ctx=3, slots=(10,), out=2, tag=7, more=(), calendar=()):
    """A block with contexts on page 1, active from period 2."""
    block = started()
    assign(block, port, ctx, list(slots), out, tag)
    for extra in more:
        assign(block, *extra)
    for in_port, slot, out_port in calendar:
        block.write(block.now, m.NODE_FABRIC, m.calendar_address(in_port, 1, slot), 0x8000 | out_port)
    assert arm(block) == m.ST_DONE
    block.run(T0 + 4 * m.PERIOD)
    return block


def underruns_across(block, time, ctx=3, port=0):
    """Underruns counted in the slot closings up to time."""
    block.run(time)
    return block.counter(port, "UNDERRUNS", ctx)


def cell(block, time, port, ctx, seq):
    block.beat(time - 1, port, True, ctx, seq)
    block.beat(time, port, False, ctx, seq)


def test_arm_takes_effect_two_periods_later():
    block = switched()
    assert block.page == 1
    assert block.notes == [f"switchover armed at {T0 + 10} (period 0), boundary 2"]


def test_egress_timing_and_tag():
    block = switched()
    period, slot = 4, 10
    cell(block, m.close_time(T0, period, slot), 0, 3, 5)
    block.run(T0 + 7 * m.PERIOD)
    assert [(e.time, e.port, e.ctx, e.cell.seq) for e in block.egress] == \
        [(T0 + (period + 1) * m.PERIOD + 2 * slot + m.EGRESS_OFFSET, 2, 7, 5)]
    assert block.counter(0, "INGRESS_CELLS", 3) == 1
    assert block.counter(2, "EGRESS_CELLS", 7) == 1


def test_cell_one_cycle_late_waits_a_period():
    block = switched()
    before = underruns_across(block, m.close_time(T0, 4, 10) - 10)
    cell(block, m.close_time(T0, 4, 10) + 1, 0, 3, 5)
    assert underruns_across(block, m.close_time(T0, 4, 10) + 20) == before + 1
    assert underruns_across(block, m.close_time(T0, 5, 10) + 1) == before + 1
    block.run(T0 + 7 * m.PERIOD)
    assert block.egress[0].time == m.egress_time(T0, 5, 10)


def test_missed_closing_moves_pointer_and_keeps_order():
    block = switched(slots=(10, 200))
    before = underruns_across(block, m.close_time(T0, 4, 10) - 10)
    cell(block, m.close_time(T0, 4, 10) + 1, 0, 3, 0)
    cell(block, m.close_time(T0, 4, 200) - 20, 0, 3, 1)
    assert underruns_across(block, m.close_time(T0, 5, 10) + 1) == before + 1
    block.run(T0 + 8 * m.PERIOD)
    sent = [(e.cell.seq, e.time) for e in block.egress]
    assert sent == [(0, m.egress_time(T0, 4, 200)), (1, m.egress_time(T0, 5, 10))]


def test_second_cell_in_one_window_overruns():
    block = switched()
    cell(block, T0 + 4 * m.PERIOD - 100, 0, 3, 0)
    cell(block, T0 + 4 * m.PERIOD - 50, 0, 3, 1)
    block.run(T0 + 7 * m.PERIOD)
    assert [e.cell.seq for e in block.egress] == [0]
    assert block.counter(0, "OVERRUNS", 3) == 1


def test_bus_rules():
    block = switched()
    start = T0 + 4 * m.PERIOD + 100
    block.beat(start, 0, True, 1, 0)
    block.beat(start + 1, 0, True, 2, 0)
    block.beat(start + 2, 0, False, 1, 0)
    block.beat(start + 3, 0, False, 2, 0)
    block.beat(start + 10, 0, False, 4, 0)
    block.beat(start + 20, 0, True, 5, 0)
    block.beat(start + 21, 0, True, 5, 1)
    block.beat(start + 30, 0, True, m.CONTEXTS, 0)
    block.run(start + 40)
    assert block.counter(0, "BUS_ERRORS") == 3
    assert block.counter(0, "CONTEXT_ERRORS") == 1
    assert block.slices[0].staged[2] is None
    assert block.slices[0].staged[5] == 1


def test_beats_before_traffic_is_allowed_are_ignored():
    block = m.Block()
    block.release_reset(40)
    block.beat(100, 0, False, 1, 0)
    block.frame_ref(T0)
    block.beat(T0 + 10, 0, False, 1, 0)
    block.beat(T0 + m.PERIOD, 0, False, 1, 0)
    block.run(T0 + m.PERIOD + 10)
    assert block.counter(0, "BUS_ERRORS") == 1


def test_collision_keeps_lower_input():
    block = started()
    assign(block, 1, 5, [90], 2, tag=5)
    assign(block, 3, 6, [90], 2)
    arm(block)
    block.run(T0 + 4 * m.PERIOD)
    cell(block, m.close_time(T0, 4, 90) - 10, 1, 5, 0)
    cell(block, m.close_time(T0, 4, 90) - 20, 3, 6, 0)
    block.run(T0 + 7 * m.PERIOD)
    assert [(e.port, e.cell.port) for e in block.egress] == [(2, 1)]
    assert block.fabric_counters[m.FABRIC_COLLISIONS + 2] == 1


def test_unassigned_tag_and_empty_slot():
    block = started()
    assign(block, 2, 6, [77], 3)
    assign(block, 1, 8, [170], 1, tag=8)
    arm(block)
    block.run(T0 + 4 * m.PERIOD)
    cell(block, m.close_time(T0, 4, 77) - 10, 2, 6, 0)
    block.run(T0 + 6 * m.PERIOD)
    assert block.egress == []
    assert block.counter(3, "UNASSIGNED") == 1
    assert block.counter(1, "EMPTY_SLOTS", 8) == 3


def test_writes_refused_from_period_b_minus_1_and_on_the_active_page():
    block = switched()
    address = m.slot_map_address(1, 40)
    assert block.write(block.now, 4, address, 0x8128) == m.ST_RETRY
    assert block.write(block.now, 4, m.slot_map_address(0, 40), 0x8128) == m.ST_DONE
    assert arm(block) == m.ST_DONE
    assert arm(block) == m.ST_RETRY
    assert block.switch.boundary == 6
    assert block.write(block.now, 4, m.slot_map_address(0, 41), 0x8129) == m.ST_DONE
    block.run(T0 + 5 * m.PERIOD + m.LOCK_CYCLE - 1)
    assert block.write(block.now, 4, m.slot_map_address(0, 42), 0x812a) == m.ST_DONE
    block.run(T0 + 5 * m.PERIOD + m.LOCK_CYCLE)
    assert block.write(block.now, 4, m.slot_map_address(0, 42), 0x812a) == m.ST_RETRY
    block.run(T0 + 7 * m.PERIOD + m.PENDING_TAIL - 1)
    assert block.write(block.now, 4, m.slot_map_address(1, 41), 0x8129) == m.ST_RETRY
    block.run(T0 + 7 * m.PERIOD + m.PENDING_TAIL)
    assert block.write(block.now, 4, m.slot_map_address(1, 41), 0x8129) == m.ST_DONE
    assert block.write(block.now, 4, m.slot_map_address(0, 41), 0x8129) == m.ST_RETRY


def test_swap_without_unassigned_step_drops_the_early_cell():
    block = switched(ctx=3, slots=(40,), out=1, tag=3, more=[(0, 7, [200], 2, 7)])
    assign(block, 0, 3, [200], 2, tag=3, page=0)
    assign(block, 0, 7, [40], 1, tag=7, page=0)
    assert arm(block) == m.ST_DONE
    boundary = block.switch.boundary
    early = T0 + (boundary - 1) * m.PERIOD + 100
    cell(block, early, 0, 3, 0)
    cell(block, early + 200, 0, 7, 0)
    block.run(T0 + (boundary + 2) * m.PERIOD)
    assert block.counter(0, "OVERRUNS", 3) == 1
    assert [(e.cell.ctx, e.time) for e in block.egress] == [(7, m.egress_time(T0, boundary - 1, 200))]


def test_swap_with_an_unassigned_step_lets_the_early_cell_wait():
    block = switched(ctx=3, slots=(40,), out=1, tag=3)
    assign(block, 0, 3, [200], 2, tag=3, page=0)
    arm(block)
    boundary = block.switch.boundary
    cell(block, T0 + (boundary - 1) * m.PERIOD + 100, 0, 3, 0)
    block.run(T0 + (boundary + 2) * m.PERIOD)
    assert block.counter(0, "OVERRUNS", 3) == 0
    assert [e.time for e in block.egress] == [m.egress_time(T0, boundary, 200)]


@pytest.mark.parametrize("offset, placed", [(-6, False), (-5, True), (-4, True), (100, True)])
def test_new_context_cell_decided_in_b_minus_1_goes_by_the_new_page(offset, placed):
    block = switched()
    assign(block, 0, 9, [7], 1, tag=9, page=0)
    arm(block)
    boundary = block.switch.boundary
    cell(block, T0 + (boundary - 1) * m.PERIOD + offset, 0, 9, 0)
    block.run(T0 + (boundary + 2) * m.PERIOD)
    assert block.counter(0, "OVERRUNS", 9) == (0 if placed else 1)
    expected = [(9, m.egress_time(T0, boundary, 7))] if placed else []
    assert [(e.cell.ctx, e.time) for e in block.egress] == expected


def test_page_error_from_a_calendar_entry_with_no_owner():
    block = switched(ctx=12, slots=(30,), out=2, tag=12, calendar=[(0, 60, 3)])
    assign(block, 0, 12, [60], 3, tag=12, page=0)
    arm(block)
    boundary = block.switch.boundary
    cell(block, T0 + (boundary - 1) * m.PERIOD + 80, 0, 12, 0)
    block.run(T0 + (boundary + 2) * m.PERIOD)
    assert block.egress == []
    assert block.fabric_counters[m.FABRIC_PAGE_ERRORS] == 1


def test_frame_reference():
    block = m.Block()
    block.release_reset(40)
    block.frame_ref(300)
    block.frame_ref(T0)
    block.frame_ref(T0 + 77)
    block.frame_ref(T0 + m.FRAME)
    block.run(T0 + m.FRAME + 10)
    assert block.t0 == T0
    assert block.read(0, m.TOP_FRAME_ERRORS) == 1
    assert block.read(0, m.REG_STATUS) & 0x9 == 0x9
    block.write(block.now, 0, m.TOP_CONTROL, 2)
    assert block.read(0, m.REG_STATUS) & 0x8 == 0


def test_counters_wrap_and_take_written_values():
    block = switched()
    block.write(block.now, 4, m.context_address(3, "INGRESS_CELLS"), 0xFFFF)
    cell(block, m.close_time(T0, 4, 10) - 5, 0, 3, 0)
    block.run(T0 + 5 * m.PERIOD)
    assert block.counter(0, "INGRESS_CELLS", 3) == 0


def test_core_reset_clears_state_and_stops_the_timebase():
    block = switched()
    block.assert_reset(block.now + 1)
    block.release_reset(block.now + 50)
    block.run(block.now + 60)
    assert block.t0 is None
    assert block.read(4, m.slot_map_address(1, 10)) == 0
    assert block.read(0, m.REG_STATUS) == 0


def test_flit_layout():
    request = m.Request(m.OP_WRITE, 5, 0x1234, 0xBEEF, tag=9)
    assert request.flit(m.ST_ACCEPTED) == (1 << 46) | (1 << 44) | (5 << 40) | (9 << 36) | (0x1234 << 16) | 0xBEEF


def test_clock_model_matches_bench():
    assert g.posedge_ps(0) == 477
    assert g.cycle_seen(g.posedge_ps(10)) == 9
    assert g.cycle_seen(g.posedge_ps(10) + 1) == 10
    for cycle in (0, 1000, 77777):
        ring = g.first_ring_cycle(cycle)
        assert g.cycle_seen(g.ring_negedge_ps(ring)) >= cycle > g.cycle_seen(g.ring_negedge_ps(ring - 1))


@pytest.mark.parametrize("case", sorted(p.stem for p in g.CASES.glob("*.toml") if p.stem != "workload"))
def test_scenario_builds(case):
    path = g.CASES / f"{case}.toml"
    builder = g.Builder(case, tomllib.loads(path.read_text()))
    model = builder.build()
    assert builder.scenario.end > 0
    assert all(op.request.window for op in builder.scenario.ops)
    assert model.egress or case in ("idle", "reset_core") or not builder.scenario.beats


def test_delivery_claim_is_checked():
    text = tomllib.loads((g.CASES / "traffic.toml").read_text())
    text["client"][0]["extra"] = ["7:300"]
    with pytest.raises(g.ScenarioError, match="overrun|lost"):
        g.Builder("traffic", text).build()


def built(case, edit=None):
    text = tomllib.loads((g.CASES / f"{case}.toml").read_text())
    if edit:
        edit(text)
    builder = g.Builder(case, text)
    return builder, builder.build()


def test_placement_edges():
    builder, model = built("placement")
    t0 = builder.time.start[0]
    sent = {}
    for egress in model.egress:
        sent.setdefault((egress.cell.port, egress.cell.ctx), []).append(egress)
    late = [e for e in sent[(0, 1)] if e.cell.seq == 2]
    assert [e.time for e in late] == [m.egress_time(t0, 9, 20)]
    assert all(e.time != m.egress_time(t0, 8, 20) for e in sent[(0, 1)])
    assert [e.time for e in sent[(1, 2)][:3]] == [m.egress_time(t0, 6, slot) for slot in (60, 61, 62)]
    for port, slice_ in enumerate(model.slices):
        for (name, ctx), value in slice_.counters.items():
            if name in ("OVERRUNS", "UNDERRUNS", "EMPTY_SLOTS") and value:
                assert (port, name, ctx, value) in [(0, "UNDERRUNS", 1, 1), (1, "EMPTY_SLOTS", 1, 1)]


def test_exact_client_refuses_to_move():
    def crowd(text):
        text["client"][0]["exact"] = True
        text["client"][1]["lead"] = 191
    with pytest.raises(g.ScenarioError, match="timed cell"):
        built("placement", crowd)


def test_queue_burst_outcomes():
    builder, _ = built("ring")
    burst = [op for op in builder.scenario.ops if op.burst is not None]
    assert len(burst) == 24
    for op in burst:
        position = op.burst[1]
        if position < g.QUEUE_DEPTH:
            assert (op.pass_allowed, op.response_allowed, op.executed) == (g.PASS_ACCEPTED, g.RESPONSE_DONE, True)
        elif position < g.HELD_MAX:
            assert op.pass_allowed == g.PASS_ACCEPTED | g.PASS_RETRY and op.request.uncertain
        else:
            assert (op.pass_allowed, op.response_allowed, op.executed) == (g.PASS_RETRY, g.RESPONSE_NONE, False)
    assert [op.ring_cycle - burst[0].ring_cycle for op in burst] == list(range(24))


def test_short_burst_is_rejected():
    def shorten(text):
        for item in text["ring"]:
            if "burst" in item:
                item["count"] = 5
    with pytest.raises(g.ScenarioError, match="too short"):
        built("ring", shorten)


def test_accepted_request_at_a_core_reset_is_answered():
    builder, _ = built("reset_core")
    edge = [op for op in builder.scenario.ops if op.pass_allowed & g.PASS_ACCEPTED and not op.executed]
    assert edge
    assert all(not op.response_allowed & g.RESPONSE_NONE for op in edge)


def test_retired_half_write_in_the_lock_tail():
    builder, model = built("switch_faults")
    t0 = builder.time.start[0]
    tail = [op for op in builder.scenario.ops if op.group.startswith("retired half") and op.request.op == m.OP_WRITE
            and op.arrival >= t0 + 12 * m.PERIOD]
    assert [(op.arrival - t0 - 12 * m.PERIOD < m.PENDING_TAIL, op.response_allowed) for op in tail] == \
        [(True, g.RESPONSE_RETRY), (False, g.RESPONSE_DONE)]
    assert tail[0].request.window[1] < t0 + 12 * m.PERIOD + m.PENDING_TAIL


def test_frame_reference_hold_off_edge():
    late = m.Block()
    late.release_reset(40)
    late.frame_ref(40 + m.START_DELAY - 1)
    late.run(40 + m.START_DELAY + 10)
    assert late.t0 is None
    exact = m.Block()
    exact.release_reset(40)
    exact.frame_ref(40 + m.START_DELAY - 1)
    exact.frame_ref(40 + m.START_DELAY)
    exact.run(40 + m.START_DELAY + 10)
    assert exact.t0 == 40 + m.START_DELAY
    assert exact.read(0, m.TOP_FRAME_ERRORS) == 0


def test_port_active_follows_slot_map_and_tag():
    block = started()
    assert block.read(4, m.REG_STATUS) & 2 == 0
    block.write(block.now, 4, m.slot_map_address(1, 9), 0x8309)
    assert block.read(4, m.REG_STATUS) & 2 == 2
    block.write(block.now, 4, m.slot_map_address(1, 9), 0)
    assert block.read(4, m.REG_STATUS) & 2 == 0
    block.write(block.now, 7, m.slot_tag_address(1, 200), 0xa800)
    assert block.read(7, m.REG_STATUS) == 2
    assert block.read(7, m.slot_tag_address(1, 200)) == 0xa800
    assert all(block.read(node, m.REG_STATUS) & 2 == 0 for node in (4, 5, 6))


def test_sparse_phase_alternates_every_egress_slot():
    builder, model = built("workload")
    t0 = builder.time.start[0]
    for period in range(152, 156):
        sent = {(e.port, (e.time - t0 - m.PERIOD * (period + 1) - m.EGRESS_OFFSET) // 2) for e in model.egress
                if m.egress_time(t0, period, 16) <= e.time < m.egress_time(t0, period + 1, 0)}
        assert sent == {(port, slot) for port in range(m.PORTS) for slot in range(16 + period % 4, m.SLOTS, 4)}


def test_status_reads_check_every_bit():
    builder, _ = built("idle")
    status = [op for op in builder.scenario.ops if op.request.address == m.REG_STATUS and op.request.node >= 4]
    assert len(status) == 4
    assert all(op.mask == 0xFFFF and op.value_a == 0 for op in status)


def test_every_loser_of_a_three_way_collision_is_counted():
    block = started()
    assign(block, 0, 20, [110], 0, tag=20)
    assign(block, 2, 21, [110], 0)
    assign(block, 3, 22, [110], 0)
    assign(block, 1, 23, [112], 1, tag=23)
    assign(block, 2, 24, [112], 1)
    arm(block)
    block.run(T0 + 4 * m.PERIOD)
    for port, ctx in ((0, 20), (2, 21), (3, 22), (1, 23)):
        cell(block, m.close_time(T0, 4, 110) - 10 - port, port, ctx, 0)
    block.run(T0 + 7 * m.PERIOD)
    assert [(e.port, e.cell.port) for e in block.egress] == [(0, 0), (1, 1)]
    assert block.fabric_counters[m.FABRIC_COLLISIONS + 0] == 2
    assert block.fabric_counters[m.FABRIC_COLLISIONS + 1] == 0


def test_calendar_reads_back_only_assigned_and_port():
    block = started()
    block.write(block.now, m.NODE_FABRIC, m.calendar_address(1, 1, 12), 0xFFFF)
    block.write(block.now, m.NODE_FABRIC, m.calendar_address(3, 1, 14), 0x7FFC)
    assert block.read(m.NODE_FABRIC, m.calendar_address(1, 1, 12)) == 0x8003
    assert block.read(m.NODE_FABRIC, m.calendar_address(3, 1, 14)) == 0x0000


def test_errors_cover_every_input_and_output():
    builder, model = built("errors")
    assert all(model.fabric_counters[m.FABRIC_PAGE_ERRORS + port] for port in range(m.PORTS))
    assert all(model.fabric_counters[m.FABRIC_COLLISIONS + port] for port in range(m.PORTS))


def test_hold_off_inputs_hold_sixteen_entries_with_their_output_unused():
    builder, _ = built("hold_off")
    for page, inputs in ((1, (1, 3)), (0, (0, 2))):
        words = builder.desired_words(page)
        calendar = {address: value for (node, address), value in words.items() if node == m.NODE_FABRIC}
        for port in inputs:
            entries = [value for address, value in calendar.items()
                       if (address - m.FABRIC_CALENDAR) >> 9 == port and value & 0x8000]
            assert len(entries) == 16
            assert all(value & 3 != port for value in calendar.values())


def ring_only(requests, resets):
    text = {"reset": resets, "ring": requests}
    builder = g.Builder("window", text)
    builder.build()
    return builder


@pytest.mark.parametrize("node, edges", [("top", 2), ("slice0", 4), ("fabric", 4), ("slice2", 4)])
def test_core_reset_window_edges(node, edges):
    outcomes = {}
    for offset in range(-100, 60, 3):
        builder = ring_only([{"at": f"A2{offset:+d}", "node": node, "read": "ID"}],
                            [{"kind": "core", "assert": "R+700", "release": "R+760"}])
        low = builder.scenario.resets[1][0]
        op = builder.scenario.ops[0]
        arrival_ps = g.ring_posedge_ps(builder.arrival_edge(op))
        flag_ps = g.posedge_ps(low + edges)
        ring_edges_between = sum(1 for n in range(op.ring_cycle - 10, op.ring_cycle + 10)
                                 if flag_ps < g.ring_posedge_ps(n) < arrival_ps)
        if arrival_ps > flag_ps and ring_edges_between >= 2:
            wanted = (g.PASS_RETRY, g.RESPONSE_NONE)
        elif op.arrival - low <= edges - 6:
            wanted = (g.PASS_ACCEPTED, g.RESPONSE_DONE)
        else:
            wanted = (g.PASS_ACCEPTED, g.RESPONSE_RETRY)
        assert (op.pass_allowed, op.response_allowed) == wanted, (offset, op.arrival - low)
        outcomes[wanted] = True
    assert len(outcomes) == 3


def test_requests_are_still_taken_twenty_cycles_into_a_reset():
    builder = built("reset_window")[0]
    starts = [low for low, _ in builder.scenario.resets[1:]]
    late = [op for op in builder.scenario.ops
            if op.outcome == "retry" and any(20 <= op.arrival - low < 40 for low in starts)]
    assert {op.request.node for op in late} == {m.NODE_TOP, m.NODE_FABRIC, 4, 6}


@pytest.mark.parametrize("node", ["top", "slice0", "fabric"])
def test_ring_reset_release_edges(node):
    requests = [{"at": "R+700", "node": node, "read": "ID", "gap": 1} for _ in range(10)]
    builder = ring_only(requests, [{"kind": "ring", "assert": "R+600", "release": "R+700"}])
    release = builder.scenario.ring_resets[0][1]
    quiet = g.TOP_RING_QUIET if node == "top" else g.RING_QUIET
    for op in builder.scenario.ops:
        sent = op.ring_cycle - release
        if sent <= 2:
            wanted = (g.PASS_VANISH, g.RESPONSE_NONE)
        elif builder.arrival_edge(op) - release <= quiet:
            wanted = (g.PASS_RETRY, g.RESPONSE_NONE)
        else:
            wanted = (g.PASS_ACCEPTED, g.RESPONSE_DONE)
        assert (op.pass_allowed, op.response_allowed) == wanted, sent
    assert [op.ring_cycle - release for op in builder.scenario.ops] == list(range(10))


def test_reset_window_plays_after_reset_core():
    host, _ = built("reset_core")
    guest, _ = built("reset_window")
    assert g.run_of(g.CASES / "reset_window.toml") == "reset_core"
    assert guest.origin > host.scenario.end
    assert all(op.outcome for op in guest.scenario.ops if op.burst is None)
