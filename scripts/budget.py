#!/usr/bin/env python3
# ============================================================================
# budget.py : link, trigger, buffer and interface timing budgets
# ============================================================================

import argparse
from decimal import ROUND_HALF_UP, Decimal
import dataclasses
import math
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


# ============================================================================
# Inputs
# ============================================================================
# Figures marked ASSUMED are not taken from a data sheet or a measurement.
# Allocations are latency shares that the units must meet.

ASSUMED = {
    "tap_ps", "transmit_jitter_ps", "channel_ps", "edge_clock_jitter_ps", "iddr_window_ps",
    "phy_rx_setup_ns", "phy_rx_hold_ns", "rgmii_board_skew_ns", "fpga_rx_setup_ns",
    "fpga_rx_hold_ns", "fpga_tx_skew_ns", "phy_tx_skew_ns",
    "flash_valid_ns", "flash_setup_ns", "flash_hold_ns", "flash_read_mhz",
    "usrmclk_min_ns", "usrmclk_max_ns", "output_min_ns", "output_max_ns", "input_max_ns",
    "flash_board_ns", "register_setup_ns",
}


@dataclass(frozen=True)
class Inputs:
    # Link
    pair_mbps: float = 480.0
    lanes: int = 3
    core_mhz: float = 72.0
    gear_mhz: float = 120.0
    required_share: float = 0.85

    # Packets (bytes)
    payload: int = 256
    header_dw: int = 4
    framing: int = 12              # STP, sequence (2), ECRC (4), LCRC (4), END
    dllp: int = 9
    trigger_payload: int = 4

    # Ordered sets (columns) and schedule
    aos_columns: int = 24
    extended_columns: int = 95
    aos_interval_us: float = 256.0
    aos_interval_floor_us: float = 77.0   # shortest AOS_INTERVAL of the product
    coalesce_bytes: int = 1024
    quiet_timer_us: float = 10.0

    # UpdateFC refresh: a type is refreshed REFRESH_TICKS ticks after its
    # last UpdateFC. Three kinds on each of three channels, the third to
    # come. Under the load of the requirement a link carries writes, reads
    # and completions toward a card, so the posted, non-posted and
    # completion types of VC0 are active, each with its UpdateFC per 1 KB.
    refresh_tick_us: int = 16
    refresh_ticks: int = 7
    credit_types: int = 9
    active_types: int = 3

    # Trigger path
    trigger_bound_us: float = 5.0
    slot_ingress_us: float = 0.45      # allocation
    host_ingress_us: float = 0.40      # allocation
    crossbar_us: float = 0.25          # 14 cycles in the crossbar, 4 in the port stages
    assembler_us: float = 0.20         # allocation
    grant_cycles: int = 9
    vc1_queue: int = 6
    transmit_fifo_log2: int = 3
    prime_level: int = 6
    gearbox_cycles: int = 6

    # Buffers
    vc0_replay: int = 8192
    vc1_replay_entries: int = 32
    card_vc1_credits: int = 23         # least VC1 posted credits a card may advertise
    posted_class: int = 8192
    completion_class: int = 4096
    header_credits: int = 32
    queue_release_cycles: int = 109    # 64-DW posted entry, commit to limit move

    # Receive sampling
    tap_ps: float = 25.0
    taps: int = 128
    transmit_jitter_ps: float = 250.0
    channel_ps: float = 250.0
    edge_clock_jitter_ps: float = 100.0
    iddr_window_ps: float = 300.0
    connector_skew_ui: float = 2.0
    deskew_depth: int = 8
    guard_low: int = 16
    guard_high: int = 111
    probe_offset: int = 5
    probe_settle: int = 4
    probe_window: int = 8
    gather_cycles: int = 6
    wrap_align_cycles: int = 20
    scan_settle: int = 8
    scan_window: int = 16
    scan_step_cycles: int = 3      # decision to MOVE; the eye finder overlaps the step
    align_slips: int = 12
    receive_pipeline: int = 3      # gear_clk cycles from the pin to the ALN group
    t_scan_tx_us: float = 64.0
    ts_columns: int = 8
    mode_settle_us: float = 2.0

    # RGMII (ns)
    rgmii_mhz: float = 125.0
    phy_rx_setup_ns: float = 1.2
    phy_rx_hold_ns: float = 1.2
    rgmii_board_skew_ns: float = 0.1
    fpga_rx_setup_ns: float = 0.5
    fpga_rx_hold_ns: float = 0.5
    fpga_tx_skew_ns: float = 0.25
    phy_tx_skew_ns: float = 0.5
    mdc_divider: int = 32
    mdc_max_mhz: float = 2.5

    # SPI flash (ns)
    flash_divider: int = 4
    flash_valid_ns: float = 8.0
    flash_setup_ns: float = 2.0
    flash_hold_ns: float = 3.0
    flash_read_mhz: float = 50.0
    usrmclk_min_ns: float = 2.5
    usrmclk_max_ns: float = 8.0
    output_min_ns: float = 1.5
    output_max_ns: float = 5.0
    input_max_ns: float = 3.0
    flash_board_ns: float = 0.3
    register_setup_ns: float = 0.5

    # PLL limits, ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL timing
    pll_input_mhz: tuple = (8.0, 400.0)
    pll_pfd_mhz: tuple = (3.125, 400.0)
    pll_vco_mhz: tuple = (400.0, 800.0)
    pll_output_mhz: tuple = (3.125, 400.0)
    ref_mhz: float = 25.0


# Planned PLL settings: name, CLKI_DIV, CLKFB_DIV, {output: divider}, wanted MHz
PLLS = {
    "link": (5, 48, {"CLKOP": 3, "CLKOS": 10}, {"CLKOP": 240.0, "CLKOS": 72.0}),
    "Ethernet": (1, 5, {"CLKOP": 5}, {"CLKOP": 125.0}),
}

# RTL parameters that the budget relies on: file, pattern, Inputs field
RTL_PARAMETERS = [
    ("rtl/lane/gear/pair_ctrl.sv", r"parameter int PROBE_OFFSET\s*=\s*(\d+)", "probe_offset"),
    ("rtl/lane/gear/pair_ctrl.sv", r"parameter int PROBE_SETTLE_CYCLES\s*=\s*(\d+)",
     "probe_settle"),
    ("rtl/lane/gear/pair_ctrl.sv", r"parameter int PROBE_WINDOW_CYCLES\s*=\s*(\d+)",
     "probe_window"),
    ("rtl/lane/gear/pair_ctrl.sv", r"parameter int GATHER_CYCLES\s*=\s*(\d+)", "gather_cycles"),
    ("rtl/lane/gear/pair_ctrl.sv", r"parameter int WRAP_ALIGN_CYCLES\s*=\s*(\d+)",
     "wrap_align_cycles"),
    ("rtl/lane/gear/pair_ctrl.sv", r"parameter int SCAN_SETTLE_CYCLES\s*=\s*(\d+)", "scan_settle"),
    ("rtl/lane/gear/pair_ctrl.sv", r"parameter int SCAN_WINDOW_CYCLES\s*=\s*(\d+)", "scan_window"),
    ("rtl/lane/gear/pair_ctrl.sv", r"parameter int GUARD_LOW\s*=\s*(\d+)", "guard_low"),
    ("rtl/lane/gear/pair_ctrl.sv", r"parameter int GUARD_HIGH\s*=\s*(\d+)", "guard_high"),
    ("rtl/lane/gear/pair_ctrl.sv", r"parameter int ALIGN_SLIPS\s*=\s*(\d+)", "align_slips"),
    ("rtl/lane/core/deskew.sv", r"parameter int DEPTH\s*=\s*(\d+)", "deskew_depth"),
    ("rtl/lane/core/ltssm.sv", r"T_SCAN_TX\s*=\s*(\d+)\s*\*\s*CYCLES_PER_US", "t_scan_tx_us"),
    ("rtl/lane/core/lane_pkg.sv", r"AOS_COLUMNS\s*=\s*(\d+)", "aos_columns"),
    ("rtl/lane/core/lane_pkg.sv", r"EXT_AOS_COLUMNS\s*=\s*(\d+)", "extended_columns"),
    ("rtl/lane/core/link_regs.sv", r"aos_interval\s*<=\s*16'd(\d+)", "aos_interval_us"),
    ("rtl/lane/gear/lane_gear.sv", r"tx_gearbox\s*#\(\s*\.PRIME_LEVEL\((\d+)\)", "prime_level"),
    ("rtl/lane/gear/lane_gear.sv", r"WIDTH\(30\),\s*\.DEPTH_LOG2\((\d+)\)",
     "transmit_fifo_log2"),
    ("rtl/tl/link/ll_tx.sv", r"parameter int QUIET_US\s*=\s*(\d+)", "quiet_timer_us"),
    ("rtl/tl/link/ll_tx.sv", r"parameter int REFRESH_TICK_US\s*=\s*(\d+)", "refresh_tick_us"),
    ("rtl/tl/link/ll_tx.sv", r"parameter int REFRESH_TICKS\s*=\s*(\d+)", "refresh_ticks"),
]


# ============================================================================
# Results
# ============================================================================

@dataclass
class Check:
    name: str
    value: float
    limit: float
    relation: str      # ">=" or "<=" or "=="

    @property
    def passed(self):
        if self.relation == ">=":
            return self.value >= self.limit
        if self.relation == "<=":
            return self.value <= self.limit
        return self.value == self.limit


@dataclass
class Table:
    key: str
    header: list
    rows: list
    checks: list = field(default_factory=list)

    def rst(self):
        cells = [list(map(str, self.header))] + [list(map(str, row)) for row in self.rows]
        widths = [max(len(row[column]) for row in cells) for column in range(len(self.header))]
        rule = "  ".join("=" * width for width in widths)

        def line(row):
            return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

        text = [rule, line(cells[0]), rule]
        text += [line(row) for row in cells[1:]]
        text.append(rule)
        return "\n".join(text)


def mark(name, text):
    return f"{text} (assumed)" if name in ASSUMED else text


# Figures are rounded half up from their value at nine places, so the last
# digit does not depend on how an interpreter summed the terms.
def rounded(value, places):
    exact = Decimal(f"{value:.9f}")
    return str(exact.quantize(Decimal(1).scaleb(-places), rounding=ROUND_HALF_UP))


def f1(value):
    return rounded(value, 1)


def f2(value):
    return rounded(value, 2)


def f3(value):
    return rounded(value, 3)


# ============================================================================
# Link figures
# ============================================================================

def byte_rate(p):
    """Decoded bytes per microsecond on one direction of a link."""
    return p.pair_mbps / 10.0 * p.lanes


def padded(p, symbols):
    return p.lanes * math.ceil(symbols / p.lanes)


def wire_us(p, symbols):
    return symbols / byte_rate(p)


def bulk_tlp(p):
    return padded(p, p.framing + 4 * p.header_dw + p.payload)


def trigger_tlp(p):
    return padded(p, p.framing + 16 + p.trigger_payload)


def column_us(p):
    return p.lanes / byte_rate(p)


def largest_item_us(p):
    return max(wire_us(p, bulk_tlp(p)), p.extended_columns * column_us(p))


def link_figures(p):
    ui_ps = 1e6 / p.pair_mbps
    rows = [
        ["Bit time", f"{ui_ps:.1f} ps"],
        ["Column time", f"{column_us(p) * 1e3:.2f} ns"],
        ["Decoded rate per direction", f"{byte_rate(p):.0f} MB/s"],
        ["256-byte write, 4-DW header", f"{bulk_tlp(p)} bytes, {wire_us(p, bulk_tlp(p)):.3f} us"],
        ["Trigger message", f"{trigger_tlp(p)} bytes, {wire_us(p, trigger_tlp(p)):.3f} us"],
        ["DLLP", f"{p.dllp} bytes, {wire_us(p, p.dllp):.4f} us"],
        ["AOS", f"{p.aos_columns} columns, {p.aos_columns * column_us(p):.3f} us"],
        ["Extended AOS", f"{p.extended_columns} columns, "
                         f"{p.extended_columns * column_us(p):.3f} us"],
    ]
    return Table("link", ["Item", "Value"], rows)


# ============================================================================
# Payload share
# ============================================================================

def wrap_figures(p):
    """Worst rate of wraps from the tracking rules."""
    bit_taps = math.ceil(1e6 / p.pair_mbps / p.tap_ps)
    hysteresis = p.guard_high - p.guard_low - bit_taps
    data_pairs = p.lanes
    # One move per AOS of either kind, so e <= pairs * (n + e) / hysteresis
    if hysteresis <= data_pairs:
        return bit_taps, hysteresis, math.inf
    extended_per_aos = data_pairs / (hysteresis - data_pairs)
    return bit_taps, hysteresis, extended_per_aos


def ordered_set_us_per_interval(p):
    _, _, extended_per_aos = wrap_figures(p)
    aos = p.aos_columns * column_us(p)
    extended = p.extended_columns * column_us(p)
    request = wire_us(p, p.dllp)
    return aos + extended_per_aos * (extended + request)


def refresh_interval_us(p):
    """Shortest time between two refreshes of an idle type."""
    return (p.refresh_ticks - 1) * p.refresh_tick_us


def refresh_fraction(p):
    idle = p.credit_types - p.active_types
    return idle * wire_us(p, p.dllp) / refresh_interval_us(p)


def per_kilobyte_dllps(p):
    """Bytes of DLLPs per TLP: the Ack and the posted UpdateFC, and the
    UpdateFCs of the other active types, one of each per 1 KB received."""
    tlp = bulk_tlp(p)
    acks = 2 * p.dllp * tlp / p.coalesce_bytes
    other_types = (p.active_types - 1) * p.dllp * tlp / p.coalesce_bytes
    return acks, other_types


def share_before_ordered_sets(p):
    acks, other_types = per_kilobyte_dllps(p)
    return p.payload / (bulk_tlp(p) + acks + other_types) * (1 - refresh_fraction(p))


def share_at_interval(p, interval_us):
    return share_before_ordered_sets(p) * (1 - ordered_set_us_per_interval(p) / interval_us)


def payload_share(p):
    tlp = bulk_tlp(p)
    acks, other_types = per_kilobyte_dllps(p)
    refresh = refresh_fraction(p)
    idle = p.credit_types - p.active_types
    aos_us = p.aos_columns * column_us(p)
    _, _, extended_per_aos = wrap_figures(p)
    extended_interval = p.aos_interval_us / extended_per_aos  # 0 when wraps are unbounded
    extended_us = p.extended_columns * column_us(p)
    request_us = wire_us(p, p.dllp)

    shares = []
    share = p.payload / tlp
    shares.append(share)
    share = p.payload / (tlp + acks)
    shares.append(share)
    share = p.payload / (tlp + acks + other_types)
    shares.append(share)
    share *= 1 - refresh
    shares.append(share)
    share *= 1 - aos_us / p.aos_interval_us
    shares.append(share)
    if extended_interval > 0:
        share *= 1 - extended_us / extended_interval
        shares.append(share)
        share *= 1 - request_us / extended_interval
        shares.append(share)
    else:
        share = 0.0
        shares += [share, share]
        extended_interval = math.nan
    rate = share * byte_rate(p)
    required = p.required_share * byte_rate(p)
    floor_share = share_at_interval(p, p.aos_interval_floor_us) if extended_interval > 0 else 0.0

    rows = [
        [f"{p.payload}-byte write, 4-DW header, padded", f"{tlp} bytes", f"{100 * shares[0]:.2f}%"],
        [f"Ack and UpdateFC-P per {p.coalesce_bytes} bytes received", f"{acks:.2f} bytes",
         f"{100 * shares[1]:.2f}%"],
        [f"UpdateFCs of {p.active_types - 1} more active types per 1 KB",
         f"{other_types:.2f} bytes", f"{100 * shares[2]:.2f}%"],
        [f"UpdateFC refresh, {idle} idle types every {refresh_interval_us(p)} us",
         f"{100 * refresh:.3f}% of time", f"{100 * shares[3]:.2f}%"],
        [f"AOS every {p.aos_interval_us:.0f} us", f"{100 * aos_us / p.aos_interval_us:.3f}% of time",
         f"{100 * shares[4]:.2f}%"],
        [f"Extended AOS every {extended_interval:.1f} us",
         f"{100 * extended_us / extended_interval:.3f}% of time", f"{100 * shares[5]:.2f}%"],
        [f"AOS request every {extended_interval:.1f} us",
         f"{100 * request_us / extended_interval:.3f}% of time", f"{100 * shares[6]:.2f}%"],
        ["Payload rate", f"{rate:.1f} MB/s", f"required {required:.1f} MB/s"],
    ]

    # Shortest AOS interval that keeps the share, and the share at the
    # shortest interval that the product allows
    before_os = shares[3]
    os_us = ordered_set_us_per_interval(p)
    shortest = os_us / (1 - p.required_share / before_os) if before_os > p.required_share \
        else math.inf
    rows.append(["Shortest AOS interval for the share", f"{shortest:.1f} us", ""])
    rows.append([f"Share with an AOS every {p.aos_interval_floor_us:.0f} us", "",
                 f"{100 * floor_share:.2f}%"])

    checks = [
        Check("payload share", share, p.required_share, ">="),
        Check("payload rate MB/s", rate, required, ">="),
        Check("AOS interval us", p.aos_interval_us, shortest, ">="),
        Check("AOS interval floor us", p.aos_interval_floor_us, shortest, ">="),
        Check("payload share at the AOS interval floor", floor_share, p.required_share, ">="),
    ]
    table = Table("share", ["Item", "Cost", "Payload share"], rows, checks)
    table.shortest_interval = shortest
    table.share = share
    table.floor_share = floor_share
    table.rate = rate
    return table


# ============================================================================
# Trigger latency
# ============================================================================

def trigger_latency(p):
    item = largest_item_us(p)
    grant = p.grant_cycles / p.core_mhz
    ahead = p.vc1_queue
    vc1 = ahead * wire_us(p, trigger_tlp(p))
    column = column_us(p)
    lane_path = (1 << p.transmit_fifo_log2) * column + p.gearbox_cycles / p.gear_mhz

    slot_rows = [
        ("Deserialize, decode, deskew and check a short TLP", p.slot_ingress_us, None),
        ("Trigger FIFO and host bridge", None, p.host_ingress_us),
        ("VC1 crossbar path", p.crossbar_us, p.crossbar_us),
        (f"Grant into the VC1 waiting place ({p.grant_cycles} cycles)", grant, grant),
        ("Item already started on the egress link", item, item),
        ("VC0 TLP in its own waiting place", 0.0, 0.0),
        (f"VC1 TLPs ahead ({ahead - 1} queued, 1 waiting), {p.card_vc1_credits} card credits", vc1, vc1),
        ("Assembler and link layer to the lane", p.assembler_us, p.assembler_us),
        (f"Lane transmit FIFO ({(1 << p.transmit_fifo_log2)} columns), gearbox", lane_path,
         lane_path),
    ]
    slot = sum(row[1] for row in slot_rows if row[1] is not None)
    host = sum(row[2] for row in slot_rows if row[2] is not None)
    rows = [[text, "-" if a is None else f3(a), "-" if b is None else f3(b)]
            for text, a, b in slot_rows]
    rows.append(["Total", f3(slot), f3(host)])
    rows.append(["Margin to the bound", f3(p.trigger_bound_us - slot),
                 f3(p.trigger_bound_us - host)])
    checks = [
        Check("trigger latency from a slot us", slot, p.trigger_bound_us, "<="),
        Check("trigger latency from the host us", host, p.trigger_bound_us, "<="),
    ]
    table = Table("trigger", ["Step", "Slot (us)", "Host (us)"], rows, checks)
    table.slot = slot
    table.host = host
    return table


# ============================================================================
# Round trips and buffers
# ============================================================================

def wire_wait_us(p):
    """Wait for a DLLP at the far transmitter: an item, the VC1 TLPs, one DLLP."""
    return largest_item_us(p) + (p.vc1_queue + 1) * wire_us(p, trigger_tlp(p)) + wire_us(p, p.dllp)


def queue_release_us(p):
    return p.queue_release_cycles / p.core_mhz


def round_trip_terms(p, tlp_bytes, coalesced, crossbar):
    coalesce = max(p.coalesce_bytes / byte_rate(p), p.quiet_timer_us) if coalesced else 0.0
    return [
        ("Transmit pipeline", p.assembler_us),
        ("TLP on the wire", wire_us(p, tlp_bytes)),
        ("Receive path and check", p.slot_ingress_us),
        ("Entry read out to the crossbar", queue_release_us(p) if crossbar else 0.0),
        ("Coalescing (1 KB or the quiet timer)", coalesce),
        ("Wait at the far transmitter", wire_wait_us(p)),
        ("DLLP on the wire", wire_us(p, p.dllp)),
        ("DLLP receive and purge", p.slot_ingress_us),
    ]


def round_trips(p):
    cases = [
        ("VC0 Ack", round_trip_terms(p, bulk_tlp(p), True, False)),
        ("VC0 credit", round_trip_terms(p, bulk_tlp(p), True, True)),
        ("VC1 Ack", round_trip_terms(p, trigger_tlp(p), False, False)),
    ]
    names = [name for name, _ in cases[0][1]]
    rows = []
    for index, name in enumerate(names):
        rows.append([name] + [f3(terms[index][1]) for _, terms in cases])
    totals = [sum(value for _, value in terms) for _, terms in cases]
    rows.append(["Round trip (us)"] + [f3(total) for total in totals])
    rows.append(["Bytes sent in it"] + [f"{total * byte_rate(p):.0f}" for total in totals])
    table = Table("round", ["Term (us)"] + [name for name, _ in cases], rows)
    table.totals = dict(zip([name for name, _ in cases], totals))
    return table


def buffers(p):
    trips = round_trips(p).totals
    rate = byte_rate(p)
    tlp = bulk_tlp(p)
    ack_need = trips["VC0 Ack"] * rate + tlp
    credit_need = trips["VC0 credit"] * rate + tlp
    vc1_need = math.ceil(trips["VC1 Ack"] / wire_us(p, trigger_tlp(p))) + 1
    header_need = math.ceil(trips["VC0 credit"] / wire_us(p, tlp)) + 1
    smallest = trips["VC0 credit"] / (p.header_credits - 1) * rate
    rows = [
        ["VC0 replay", f"{ack_need:.0f} bytes", f"{p.vc0_replay} bytes",
         f"{p.vc0_replay / ack_need:.1f}"],
        ["VC1 replay", f"{vc1_need} TLPs", f"{p.vc1_replay_entries} TLPs",
         f"{p.vc1_replay_entries / vc1_need:.1f}"],
        ["VC1 posted credits of a card", f"{vc1_need}", f"{p.card_vc1_credits}",
         f"{p.card_vc1_credits / vc1_need:.1f}"],
        ["Posted data class", f"{credit_need:.0f} bytes", f"{p.posted_class} bytes",
         f"{p.posted_class / credit_need:.1f}"],
        ["Completion data class", f"{credit_need:.0f} bytes", f"{p.completion_class} bytes",
         f"{p.completion_class / credit_need:.1f}"],
        ["Header credits per class", f"{header_need}", f"{p.header_credits}",
         f"{p.header_credits / header_need:.1f}"],
        ["Smallest TLP at full rate", "", f"{smallest:.0f} bytes", ""],
    ]
    checks = [
        Check("VC0 replay bytes", p.vc0_replay, ack_need, ">="),
        Check("VC1 replay entries", p.vc1_replay_entries, vc1_need, ">="),
        Check("card VC1 credits", p.card_vc1_credits, vc1_need, ">="),
        Check("posted class bytes", p.posted_class, credit_need, ">="),
        Check("completion class bytes", p.completion_class, credit_need, ">="),
        Check("header credits", p.header_credits, header_need, ">="),
    ]
    table = Table("buffers", ["Buffer", "Needed", "Provided", "Ratio"], rows, checks)
    table.ack_need = ack_need
    table.vc1_need = vc1_need
    return table


# ============================================================================
# Receive sampling window
# ============================================================================

def sampling_window(p):
    ui = 1e6 / p.pair_mbps
    losses = [
        ("Card transmitter jitter and duty-cycle error", "transmit_jitter_ps",
         p.transmit_jitter_ps),
        ("Channel ISI and crosstalk", "channel_ps", p.channel_ps),
        ("Root edge-clock jitter", "edge_clock_jitter_ps", p.edge_clock_jitter_ps),
        ("IDDRX2F setup and hold window", "iddr_window_ps", p.iddr_window_ps),
        ("DELAYF step", "tap_ps", p.tap_ps),
    ]
    eye = ui - sum(value for _, _, value in losses)
    tracking = (2 * p.probe_offset + 1) * p.tap_ps
    rows = [["Bit time", f1(ui), f1(ui / p.tap_ps)]]
    rows += [[mark(name, text), f1(value), f1(value / p.tap_ps)]
             for text, name, value in losses]
    rows += [
        ["Eye at the sampler", f1(eye), f1(eye / p.tap_ps)],
        ["Needed to track, two probe offsets and a step", f1(tracking),
         f1(tracking / p.tap_ps)],
        ["Margin", f1(eye - tracking), f1((eye - tracking) / p.tap_ps)],
    ]
    checks = [Check("eye margin ps", eye - tracking, 0.0, ">=")]
    table = Table("window", ["Item", "ps", "Taps"], rows, checks)
    table.eye = eye
    return table


def delay_range(p):
    ui = 1e6 / p.pair_mbps
    bit_taps, hysteresis, extended_per_aos = wrap_figures(p)
    span = p.guard_high - p.guard_low
    drift_ps_per_ms = p.tap_ps / (2 * p.aos_interval_us) * 1e3
    gear_per_symbol = 10 / 4
    body = (p.aos_columns - 2) * gear_per_symbol - p.receive_pipeline
    extended_body = (p.extended_columns - 2) * gear_per_symbol - p.receive_pipeline

    # Sequencer states from the ALN group to the return on centre
    probe = (1 + p.gather_cycles + 2 * p.probe_offset + 1 + p.probe_settle + p.probe_window
             + 2 * (p.probe_offset + 1) + 1 + p.probe_settle)
    wrap = 1 + p.gather_cycles + 2 * bit_taps + 1 + p.probe_settle + p.wrap_align_cycles

    # Sweep of 128 taps, centring from tap 127 to the lowest centre, comma alignment
    lowest_centre = math.floor(64 - ui / p.tap_ps / 2)
    per_tap = p.scan_step_cycles + p.scan_settle + p.scan_window
    align_groups = 9 * 3 + 6
    scan_cycles = (p.taps * per_tap + 2 * (p.taps - 1 - lowest_centre) + p.scan_settle
                   + align_groups * gear_per_symbol)
    scan_us = scan_cycles / p.gear_mhz

    # Recovery: the far end announces with 8 TS1 and then sends COM for T_SCAN_TX,
    # this end enters on its first TS1 and starts the scan 2 us after entry
    announce = 8 * p.ts_columns * column_us(p)
    lag = p.ts_columns * column_us(p) + p.slot_ingress_us
    scan_limit = p.t_scan_tx_us + announce - lag - p.mode_settle_us
    skew_symbols = p.connector_skew_ui / 10
    skew_need = math.ceil(1 + skew_symbols + 1)
    probe_low = p.guard_low - p.probe_offset
    probe_high = p.guard_high + p.probe_offset
    longest_bit = span - 1

    rows = [
        ["DELAYF range", f"{p.taps} taps", f"{p.taps * p.tap_ps / 1e3:.2f} ns, "
                                           f"{p.taps * p.tap_ps / ui:.2f} bit times"],
        ["Bit length", f"{ui / p.tap_ps:.1f} taps", f"measured {bit_taps - 1} or {bit_taps}"],
        ["Guard taps", f"{p.guard_low} and {p.guard_high}", f"span {span} taps"],
        ["Centre after a wrap", f"{p.guard_low + bit_taps} or {p.guard_high - bit_taps}",
         f"{hysteresis} moves to the far guard"],
        ["Probe at a guard", f"taps {probe_low} and {probe_high}", "inside 0 to 127"],
        ["Longest bit that wraps", f"{longest_bit} taps",
         f"tap above {ui / longest_bit:.1f} ps"],
        ["Extended AOS at the worst rate", f"{extended_per_aos:.3f} per AOS",
         f"every {p.aos_interval_us / extended_per_aos:.1f} us"],
        ["Drift followed", f"{drift_ps_per_ms:.1f} ps/ms",
         f"one tap per two AOS intervals"],
        ["Probe in an AOS body", f"{probe} gear cycles", f"{body:.1f} available"],
        ["Wrap in an extended AOS body", f"{wrap} gear cycles",
         f"{extended_body:.1f} available"],
        ["Scan of every pair", f"{scan_us:.2f} us", f"limit {scan_limit:.2f} us"],
        ["Connector skew", f"{p.connector_skew_ui:.0f} bit times",
         "bit slip and deskew FIFO"],
        ["Deskew depth", f"{p.deskew_depth} symbols", f"needed {skew_need}"],
    ]
    checks = [
        Check("range covers a bit and a tracking eye", p.taps,
              math.ceil(ui / p.tap_ps) + 2 * p.probe_offset + 1, ">="),
        Check("wrap lands inside the guards", span - bit_taps, 1, ">="),
        Check("wrap hysteresis exceeds the data pairs", hysteresis, p.lanes + 1, ">="),
        Check("probe stays in range low", probe_low, 0, ">="),
        Check("probe stays in range high", probe_high, p.taps - 1, "<="),
        Check("probe fits in the AOS body", probe, body, "<="),
        Check("wrap fits in the extended AOS body", wrap, extended_body, "<="),
        Check("scan fits in T_SCAN_TX", scan_us, scan_limit, "<="),
        Check("deskew depth", p.deskew_depth, skew_need, ">="),
    ]
    table = Table("range", ["Item", "Value", "Note"], rows, checks)
    table.hysteresis = hysteresis
    table.drift = drift_ps_per_ms
    table.probe = probe
    table.scan_us = scan_us
    return table


# ============================================================================
# RGMII
# ============================================================================

def rgmii(p):
    half = 1e3 / p.rgmii_mhz / 2
    receive_setup = p.phy_rx_setup_ns - p.rgmii_board_skew_ns - p.fpga_rx_setup_ns
    receive_hold = p.phy_rx_hold_ns - p.rgmii_board_skew_ns - p.fpga_rx_hold_ns
    transmit_skew = p.fpga_tx_skew_ns + p.rgmii_board_skew_ns
    transmit_margin = p.phy_tx_skew_ns - transmit_skew
    mdc = p.core_mhz / p.mdc_divider
    rows = [
        ["Receive", "PHY data valid before RXC, internal delay",
         mark("phy_rx_setup_ns", f2(p.phy_rx_setup_ns))],
        ["Receive", "PHY data valid after RXC",
         mark("phy_rx_hold_ns", f2(p.phy_rx_hold_ns))],
        ["Receive", "Board skew, RXC to RXD",
         mark("rgmii_board_skew_ns", f2(p.rgmii_board_skew_ns))],
        ["Receive", "IDDRX1F setup with clock-tree compensation",
         mark("fpga_rx_setup_ns", f2(p.fpga_rx_setup_ns))],
        ["Receive", "IDDRX1F hold with clock-tree compensation",
         mark("fpga_rx_hold_ns", f2(p.fpga_rx_hold_ns))],
        ["Receive", "Setup margin", f2(receive_setup)],
        ["Receive", "Hold margin", f2(receive_hold)],
        ["Transmit", "ODDRX1F skew, TXC to TXD",
         mark("fpga_tx_skew_ns", f2(p.fpga_tx_skew_ns))],
        ["Transmit", "Board skew, TXC to TXD",
         mark("rgmii_board_skew_ns", f2(p.rgmii_board_skew_ns))],
        ["Transmit", "PHY skew accepted, internal delay",
         mark("phy_tx_skew_ns", f2(p.phy_tx_skew_ns))],
        ["Transmit", "Skew margin", f2(transmit_margin)],
        ["MDIO", f"MDC, core_clk / {p.mdc_divider}", f"{mdc:.2f} MHz"],
    ]
    checks = [
        Check("RGMII receive setup margin ns", receive_setup, 0.0, ">="),
        Check("RGMII receive hold margin ns", receive_hold, 0.0, ">="),
        Check("RGMII transmit skew margin ns", transmit_margin, 0.0, ">="),
        Check("RGMII window fits the half period", p.phy_rx_setup_ns + p.phy_rx_hold_ns, half,
              "<="),
        Check("MDC MHz", mdc, p.mdc_max_mhz, "<="),
    ]
    return Table("rgmii", ["Path", "Item", "ns"], rows, checks)


# ============================================================================
# SPI flash
# ============================================================================

def flash_paths(p, divider):
    half = divider / 2 / p.core_mhz * 1e3
    read_need = (p.usrmclk_max_ns + p.flash_board_ns + p.flash_valid_ns + p.flash_board_ns
                 + p.input_max_ns + p.register_setup_ns)
    setup = half + p.usrmclk_min_ns - p.output_max_ns - p.flash_board_ns
    hold = half + p.output_min_ns - p.usrmclk_max_ns - p.flash_board_ns
    return half, half - read_need, setup - p.flash_setup_ns, hold - p.flash_hold_ns


def flash(p):
    rows = []
    for divider in sorted({2, p.flash_divider}):
        half, read, setup, hold = flash_paths(p, divider)
        clock = p.core_mhz / divider
        rows.append([f"{divider}", f"{clock:.1f}", f2(half), f2(read), f2(setup), f2(hold)])
    half, read, setup, hold = flash_paths(p, p.flash_divider)
    clock = p.core_mhz / p.flash_divider
    checks = [
        Check("flash read margin ns", read, 0.0, ">="),
        Check("flash setup margin ns", setup, 0.0, ">="),
        Check("flash hold margin ns", hold, 0.0, ">="),
        Check("flash clock MHz", clock, p.flash_read_mhz, "<="),
    ]
    header = ["Divider", "MHz", "Half period", "Read margin", "Setup margin", "Hold margin"]
    return Table("flash", header, rows, checks)


def flash_figures(p):
    figures = [
        ("flash_valid_ns", "Flash clock low to output valid"),
        ("flash_setup_ns", "Flash data setup"),
        ("flash_hold_ns", "Flash data hold"),
        ("flash_read_mhz", "Flash read clock limit (MHz)"),
        ("usrmclk_min_ns", "USRMCLK register to pin, shortest"),
        ("usrmclk_max_ns", "USRMCLK register to pin, longest"),
        ("output_min_ns", "Data register to pin, shortest"),
        ("output_max_ns", "Data register to pin, longest"),
        ("input_max_ns", "MISO pin to register, longest"),
        ("flash_board_ns", "Board trace, each way"),
        ("register_setup_ns", "Register setup"),
    ]
    rows = [[mark(name, text), f2(getattr(p, name))] for name, text in figures]
    return Table("flashin", ["Figure", "ns"], rows)


# ============================================================================
# PLLs
# ============================================================================

def read_rtl_plls(path):
    """CLKI_DIV, CLKFB_DIV and output dividers of every EHXPLLL in a file."""
    text = path.read_text()
    plls = []
    for block in re.findall(r"EHXPLLL\s*#\s*\((.*?)\)\s*u_\w+\s*\(", text, re.S):
        values = dict(re.findall(r"\.(\w+)\s*\(\s*(\d+)\s*\)", block))
        if "CLKI_DIV" not in values or "CLKFB_DIV" not in values:
            raise ValueError(f"{path}: EHXPLLL without CLKI_DIV or CLKFB_DIV")
        plls.append({key: int(value) for key, value in values.items()})
    if not plls:
        raise ValueError(f"{path}: no EHXPLLL found")
    return plls


def pll(p, rtl_plls=None):
    rows = []
    checks = []
    for name, (input_div, feedback_div, outputs, wanted) in PLLS.items():
        pfd = p.ref_mhz / input_div
        vco = pfd * feedback_div * outputs["CLKOP"]
        for output, divider in outputs.items():
            frequency = vco / divider
            rows.append([name, output, f"{input_div}", f"{feedback_div}", f"{divider}",
                         f"{pfd:g}", f"{vco:g}", f"{frequency:g}"])
            checks.append(Check(f"{name} {output} MHz", frequency, wanted[output], "=="))
            checks.append(Check(f"{name} {output} above output minimum", frequency,
                                p.pll_output_mhz[0], ">="))
            checks.append(Check(f"{name} {output} below output maximum", frequency,
                                p.pll_output_mhz[1], "<="))
        checks += [
            Check(f"{name} input above minimum", p.ref_mhz, p.pll_input_mhz[0], ">="),
            Check(f"{name} PFD above minimum", pfd, p.pll_pfd_mhz[0], ">="),
            Check(f"{name} PFD below maximum", pfd, p.pll_pfd_mhz[1], "<="),
            Check(f"{name} VCO above minimum", vco, p.pll_vco_mhz[0], ">="),
            Check(f"{name} VCO below maximum", vco, p.pll_vco_mhz[1], "<="),
        ]

        if rtl_plls is not None:
            match = [rtl for rtl in rtl_plls
                     if rtl.get("CLKI_DIV") == input_div and rtl.get("CLKFB_DIV") == feedback_div
                     and all(rtl.get(f"{output}_DIV") == divider
                             for output, divider in outputs.items())]
            checks.append(Check(f"{name} PLL dividers found in the RTL", len(match), 1, "=="))

    header = ["PLL", "Output", "CLKI_DIV", "CLKFB_DIV", "Divider", "PFD MHz", "VCO MHz", "MHz"]
    return Table("pll", header, rows, checks)


def rtl_parameters(p, root):
    rows = []
    checks = []
    for relative, pattern, name in RTL_PARAMETERS:
        path = root / relative
        match = re.search(pattern, path.read_text()) if path.exists() else None
        found = float(match.group(1)) if match else math.nan
        expected = float(getattr(p, name))
        rows.append([relative, name, f"{expected:g}", "missing" if match is None else f"{found:g}"])
        checks.append(Check(f"{relative} {name}", found, expected, "=="))
    return Table("rtl", ["File", "Figure", "Budget", "RTL"], rows, checks)


# ============================================================================
# Evaluation
# ============================================================================

def evaluate(p, root=ROOT):
    rtl_plls = read_rtl_plls(root / "rtl/clock/clock_ring.sv")
    return [
        link_figures(p),
        payload_share(p),
        trigger_latency(p),
        round_trips(p),
        buffers(p),
        sampling_window(p),
        delay_range(p),
        rgmii(p),
        flash_figures(p),
        flash(p),
        pll(p, rtl_plls),
        rtl_parameters(p, root),
    ]


def failures(tables):
    return [(table.key, check) for table in tables for check in table.checks if not check.passed]


MARKER = re.compile(r"^\.\. budget: (\w+)$")


def quote(path, tables, write):
    """Replace or compare the tables quoted after '.. budget: KEY' lines."""
    by_key = {table.key: table.rst() for table in tables}
    lines = path.read_text().split("\n")
    result = []
    stale = []
    index = 0
    while index < len(lines):
        line = lines[index]
        result.append(line)
        index += 1
        match = MARKER.match(line)
        if not match:
            continue
        key = match.group(1)
        if key not in by_key:
            raise SystemExit(f"budget.py: {path} quotes unknown table '{key}'")
        while index < len(lines) and lines[index].strip() == "":
            index += 1
        start = index
        if index >= len(lines) or not re.fullmatch(r"=+( +=+)*", lines[index].strip()):
            stale.append(key)
            result.append("")
            result.extend(by_key[key].split("\n"))
            result.append("")
            continue
        rules = 0
        while index < len(lines) and rules < 3:
            if re.fullmatch(r"=+( +=+)*", lines[index].strip()):
                rules += 1
            index += 1
        if rules < 3:
            raise SystemExit(f"budget.py: {path}: table '{key}' is not closed")
        quoted = "\n".join(lines[start:index])
        if quoted != by_key[key]:
            stale.append(key)
        result.append("")
        result.extend(by_key[key].split("\n"))
    if write:
        path.write_text("\n".join(result))
    return stale


def parse_setting(text, p):
    name, _, value = text.partition("=")
    if not hasattr(p, name) or isinstance(getattr(p, name), tuple):
        raise SystemExit(f"budget.py: unknown figure '{name}'")
    kind = type(getattr(p, name))
    return name, kind(value)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Root card budgets")
    parser.add_argument("--table", action="append", help="print only this table (key)")
    parser.add_argument("--set", action="append", default=[], metavar="FIGURE=VALUE",
                        help="replace one input figure")
    parser.add_argument("--root", type=Path, default=ROOT, help="repository root")
    parser.add_argument("--quote", type=Path, action="append", default=[],
                        help="rewrite the tables quoted in this document")
    arguments = parser.parse_args(argv)

    inputs = Inputs()
    for setting in arguments.set:
        name, value = parse_setting(setting, inputs)
        inputs = dataclasses.replace(inputs, **{name: value})

    tables = evaluate(inputs, arguments.root)
    for document in arguments.quote:
        quote(document, tables, write=True)
        print(f"budget.py: quoted tables rewritten in {document}", file=sys.stderr)
    for table in tables:
        if arguments.quote:
            break
        if arguments.table and table.key not in arguments.table:
            continue
        print(f".. budget: {table.key}")
        print()
        print(table.rst())
        print()

    failed = failures(tables)
    for key, check in failed:
        print(f"FAIL {key}: {check.name} = {check.value:g}, needs {check.relation} "
              f"{check.limit:g}", file=sys.stderr)
    checked = sum(len(table.checks) for table in tables)
    print(f"budget.py: {checked - len(failed)} of {checked} checks pass", file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
