#!/usr/bin/env python3
# ============================================================================
# gen_expect.py : expected link-layer symbols from the reference model
# ============================================================================
"""Writes an SV include with the symbols that tb_link_format expects.

Every expected packet comes from the reference model's framing functions.
The worked examples of Root Card Interfaces, section 1.6, are typed in below
and checked against the model first, so a change on either side stops the
run.
"""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model" / "python"))

from rootcard_model import framing  # noqa: E402
from rootcard_model.crc import crc16_field  # noqa: E402
from rootcard_model.tlp import COMPLETION, NONPOSTED, POSTED, Tlp, tlp_bytes  # noqa: E402

# Worked examples, Root Card Interfaces section 1.6
DOC_WRITE_SYMBOLS = (
    "1FB 000 005 040 000 080 001 001 000 012 00F 020 000 000 040 "
    "001 002 003 004 00D 021 04B 022 072 039 071 0D4 1FD 1F7 1F7")
DOC_DLLP_CRC = [
    (bytes.fromhex("00008123"), bytes.fromhex("3A58")),
    (bytes.fromhex("80080100"), bytes.fromhex("8C35")),
    (bytes.fromhex("51004000"), bytes.fromhex("7CAC")),
    (bytes.fromhex("30010000"), bytes.fromhex("7A34")),
]
DOC_ACK_SYMBOLS = "15C 000 000 081 023 03A 058 1FD 1F7"

# Credits the testbench advertises, (header, data) per channel and kind
INIT_CREDITS = [
    [(32, 512), (32, 0), (32, 512)],
    [(1, 1), (1, 0), (1, 1)],
]
KIND_NAMES = ["P", "NP", "CPL"]


def example_write():
    return Tlp(vc=0, kind=POSTED, length=1, requester=0x0100, tag=0x12, with_data=True,
               address=0x20000040, first_be=0xF, last_be=0x0, data=(0x04030201,))


def trigger_message():
    return Tlp(vc=1, kind=POSTED, length=1, requester=0x0200, tag=0x05, with_data=True,
               message=True, address=(0x0400 << 48) | 0x0000_0000_0000_0064,
               data=(0x0000_0064,))


def filler_read(tag):
    return Tlp(vc=0, kind=NONPOSTED, length=1, requester=0x0100, tag=tag, with_data=False,
               address=0x1000 + 4 * tag, first_be=0xF, last_be=0x0)


def check_examples():
    symbols = framing.frame_tlp(0, 5, tlp_bytes(example_write()))
    if framing.format_symbols(symbols) != DOC_WRITE_SYMBOLS:
        sys.exit("error: the model's TLP framing differs from the worked example")
    for head, crc in DOC_DLLP_CRC:
        if crc16_field(head) != crc:
            sys.exit(f"error: the model's DLLP CRC of {head.hex()} differs from the worked example")
    ack = framing.frame_dllp(framing.DLLP_ACK, framing.ack_content(1, 0x123))
    if framing.format_symbols(ack) != DOC_ACK_SYMBOLS:
        sys.exit("error: the model's Ack framing differs from the worked example")


def words(data):
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    check_examples()

    packets = []

    def fc_packet(name, table, vc, kind):
        header, data = INIT_CREDITS[vc][kind]
        packets.append((name, framing.frame_dllp(table[KIND_NAMES[kind]] | vc,
                                                 framing.fc_content(header, data))))

    for vc in range(2):
        for kind in range(3):
            fc_packet(f"InitFC1-{KIND_NAMES[kind]} VC{vc}", framing.DLLP_INITFC1, vc, kind)
    for vc in range(2):
        for kind in range(3):
            fc_packet(f"InitFC2-{KIND_NAMES[kind]} VC{vc}", framing.DLLP_INITFC2, vc, kind)
    # First UpdateFCs, VC1 ahead of VC0 as the schedule orders them
    for vc in (1, 0):
        for kind in range(3):
            fc_packet(f"UpdateFC-{KIND_NAMES[kind]} VC{vc}", framing.DLLP_UPDATEFC, vc, kind)
    packets.append(("Ack space 1 seq 123h",
                    framing.frame_dllp(framing.DLLP_ACK, framing.ack_content(1, 0x123))))
    packets.append(("Nak space 1 seq 123h",
                    framing.frame_dllp(framing.DLLP_NAK, framing.ack_content(1, 0x123))))
    packets.append(("UpdateFC-P VC0 20h 100h",
                    framing.frame_dllp(framing.DLLP_UPDATEFC["P"], framing.fc_content(0x20, 0x100))))
    packets.append(("UpdateFC-CPL VC1 2h 2h",
                    framing.frame_dllp(framing.DLLP_UPDATEFC["CPL"] | 1, framing.fc_content(2, 2))))
    packets.append(("Nak space 0 seq 4h",
                    framing.frame_dllp(framing.DLLP_NAK, framing.ack_content(0, 4))))
    fillers = [tlp_bytes(filler_read(tag)) for tag in range(5)]
    for seq, body in enumerate(fillers):
        packets.append((f"MRd VC0 seq {seq}", framing.frame_tlp(0, seq, body)))
    write = tlp_bytes(example_write())
    packets.append(("MWr VC0 seq 5", framing.frame_tlp(0, 5, write)))
    trigger = tlp_bytes(trigger_message())
    packets.append(("MsgD VC1 seq 0", framing.frame_tlp(1, 0, trigger)))

    inputs = fillers + [write, trigger]

    symbols = []
    starts = []
    for _, packet in packets:
        starts.append(len(symbols))
        symbols += packet
    tlp_words = []
    tlp_starts = []
    for body in inputs:
        tlp_starts.append(len(tlp_words))
        tlp_words += words(body)

    def array(values, width, digits):
        return ", ".join(f"{width}'h{value:0{digits}X}" for value in values)

    lines = [
        "// " + "=" * 76,
        f"// {Path(args.output).name} : expected symbols, written by gen_expect.py",
        "// " + "=" * 76,
        "",
        f"localparam int EXPECT_PACKETS = {len(packets)};",
        f"localparam int EXPECT_SYMBOLS = {len(symbols)};",
        f"localparam int EXPECT_START [EXPECT_PACKETS+1] = '{{{', '.join(str(s) for s in starts + [len(symbols)])}}};",
        f"localparam logic [8:0] EXPECT_SYMBOL [EXPECT_SYMBOLS] = '{{{array(symbols, 9, 3)}}};",
        "localparam string EXPECT_NAME [EXPECT_PACKETS] = '{"
        + ", ".join(f'"{name}"' for name, _ in packets) + "};",
        f"localparam int INPUT_TLPS = {len(inputs)};",
        f"localparam int INPUT_WORDS = {len(tlp_words)};",
        f"localparam int INPUT_START [INPUT_TLPS+1] = '{{{', '.join(str(s) for s in tlp_starts + [len(tlp_words)])}}};",
        f"localparam logic [31:0] INPUT_WORD [INPUT_WORDS] = '{{{array(tlp_words, 32, 8)}}};",
        "",
    ]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
