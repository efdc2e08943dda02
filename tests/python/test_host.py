# ============================================================================
# test_host.py : host frames, records and the host bridge
# ============================================================================

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import support
from rootcard_model import run_text
from rootcard_model.data import payload_words
from rootcard_model.host import (ACK_ONLY, BULK, CAUSE_CA, CAUSE_PARSE, CAUSE_TIMEOUT,
                                 CAUSE_UR, ERROR, MEM_DATA, MEM_READ, MEM_WRITE, REG_DATA,
                                 REG_READ, REG_WRITE, RELEASE_EARLIEST, RELEASE_LATEST,
                                 TIMEOUT_EARLIEST, TIMEOUT_LATEST, TRIGGER, TRIGGER_RECORD,
                                 HostBridge, HostError, Record, check_root_frames,
                                 completion_word, decode_frame, make_frame, run_system,
                                 write_host_expected)
from rootcard_model.tlp import NONPOSTED, POSTED, STATUS_CA, STATUS_SC, Tlp

ROOT_MAC = 0x02_00_00_00_00_01
HOST_MAC = 0x02_00_00_00_00_99

SETUP = "".join(f"""
0 window {port} 0x{0x10 + port:02X}000000 0x1000000
0 linkup {port} 256
0 initfc {port} 0 P 0 0
0 initfc {port} 0 NP 0 0
0 initfc {port} 0 CPL 0 0
0 initfc {port} 1 P 0 0
""" for port in range(5))


def bridge():
    crossbar = run_text(SETUP)
    return crossbar, HostBridge(crossbar)


def host_frame(kind, sequence, records=(), back=0, tack=0):
    return make_frame(kind, sequence, back, tack, records, ROOT_MAC, HOST_MAC).encode()


def memory_read(tag, address, length=1, first_be=0xF):
    last_be = 0xF if length > 1 else 0
    return Record(MEM_READ, tag, (address >> 32, address & 0xFFFFFFFF), first_be, last_be,
                  length & 0xFF)


def memory_write(tag, address, words, first_be=0xF, last_be=0xF):
    return Record(MEM_WRITE, tag, (address >> 32, address & 0xFFFFFFFF) + tuple(words),
                  first_be, last_be if len(words) > 1 else 0, len(words) & 0xFF)


def trigger(tag, target, number, data, code=0x7F):
    return Record(TRIGGER_RECORD, tag, ((target << 16) | code, number, data))


def sent(crossbar, port):
    return [item.piece for item in crossbar.links[port].stream]


class FrameTest(unittest.TestCase):

    def test_header_layout(self):
        data = make_frame(BULK, 0x1234, 0x0102, 0x0304, [Record(REG_READ, 7, (0x40,))],
                          ROOT_MAC, HOST_MAC).encode()
        self.assertEqual(data[12:14], bytes.fromhex("88B5"))
        self.assertEqual(data[14:26], bytes.fromhex("0100 1234 0102 0304 0008 0000"))
        self.assertEqual(data[26:34], bytes.fromhex("01070001 00000040"))

    def test_record_header_fields(self):
        record = Record(MEM_WRITE, 0xA5, (0, 0x1000, 1, 2), first_be=0x3, last_be=0xC, length=2)
        self.assertEqual(record.encode()[:4], bytes.fromhex("04A5C302"))

    def test_dropped_frames(self):
        good = bytearray(host_frame(BULK, 0, [Record(REG_READ, 1, (0,))]))
        self.assertIsNotNone(decode_frame(bytes(good)))
        for offset, value in ((12, 0x86), (14, 0x02), (15, 0x07), (23, 0x06)):
            bad = bytearray(good)
            bad[offset] = value
            self.assertIsNone(decode_frame(bytes(bad)), f"byte {offset}")
        self.assertIsNone(decode_frame(bytes(good[:20])))
        self.assertIsNone(decode_frame(bytes(good), trigger_fifo=True))

    def test_bytes_past_the_end_not_modelled(self):
        data = bytearray(host_frame(BULK, 0, [Record(REG_READ, 1, (0,))]))
        data[23] = 0x10
        with self.assertRaises(HostError):
            decode_frame(bytes(data))


class SequenceTest(unittest.TestCase):

    def test_go_back_n_per_space(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 1, [Record(REG_WRITE, 1, (0x40, 5))]))
        self.assertEqual(host.registers.values[0x40], 0)
        host.receive(host_frame(TRIGGER, 0, [trigger(1, 0x0300, 9, 0xAA)]))
        self.assertEqual(host.expected, {BULK: 0, TRIGGER: 1})
        host.receive(host_frame(BULK, 0, [Record(REG_WRITE, 1, (0x40, 6))]))
        host.receive(host_frame(BULK, 1, [Record(REG_WRITE, 2, (0x40, 7))]))
        self.assertEqual(host.registers.values[0x40], 7)
        self.assertEqual(host.expected, {BULK: 2, TRIGGER: 1})
        self.assertEqual(host.counters["frames_discarded"], 1)

    def test_discarded_frame_acknowledges(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 5, back=3, tack=4))
        host.receive(host_frame(ACK_ONLY, 0, back=6, tack=7))
        self.assertEqual((host.host_back, host.host_tack), (6, 7))
        self.assertEqual(host.expected[BULK], 0)

    def test_wrong_space_record_cannot_be_parsed(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 0, [Record(REG_WRITE, 1, (0x40, 1)),
                                          trigger(2, 0x0300, 1, 1),
                                          Record(REG_WRITE, 3, (0x40, 9))]))
        self.assertEqual(host.registers.values[0x40], 1)
        self.assertEqual(host.records(BULK),
                         [Record(ERROR, 2, ((CAUSE_PARSE << 8) | TRIGGER_RECORD,))])
        self.assertEqual(sent(crossbar, 2), [])


class RequestTest(unittest.TestCase):

    def test_register_read_and_write(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 0, [Record(REG_WRITE, 1, (0x43, 0x1234)),
                                          Record(REG_READ, 2, (0x40,)),
                                          Record(REG_READ, 3, (0x000,))]))
        self.assertEqual(host.records(BULK),
                         [Record(REG_DATA, 2, (0x40, 0x1234)),
                          Record(REG_DATA, 3, (0x000, 0x52435430))])

    def test_memory_write_becomes_mwr(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 0, [memory_write(4, 0x12000104, [1, 2, 3],
                                                       first_be=0xE, last_be=0x3)]))
        write = sent(crossbar, 2)[0]
        self.assertEqual((write.kind, write.vc, write.requester, write.tag), (POSTED, 0, 0, 4))
        self.assertEqual((write.address, write.length, write.first_be, write.last_be),
                         (0x12000104, 3, 0xE, 0x3))
        self.assertEqual(write.data, (1, 2, 3))

    def test_memory_read_and_its_answers(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 0, [memory_read(9, 0x13000040, 32)]))
        request = sent(crossbar, 3)[0]
        self.assertEqual((request.kind, request.requester, request.tag, request.length),
                         (NONPOSTED, 0, 0, 32))
        crossbar.completion(3, 0, 0x0000, 0, 64, 0x100, STATUS_SC)
        crossbar.completion(3, 0, 0x0000, 0, 64, 0x200, STATUS_SC)
        records = host.records(BULK)
        self.assertEqual([(record.kind, record.tag) for record in records],
                         [(MEM_DATA, 9), (MEM_DATA, 9)])
        self.assertEqual(records[0].words[0], (128 << 16) | 0x40)
        self.assertEqual(records[1].words[0], (64 << 16) | 0x00)
        self.assertEqual(records[0].length, 16)
        self.assertEqual(host.reads, {})

    def test_unsupported_and_abort_end_a_read(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 0, [memory_read(1, 0x30000000, 1),
                                          memory_read(2, 0x13000000, 16)]))
        crossbar.link_down(3)
        self.assertEqual(host.records(BULK),
                         [Record(ERROR, 1, ((CAUSE_UR << 8) | MEM_READ,)),
                          Record(ERROR, 2, ((CAUSE_CA << 8) | MEM_READ,))])
        self.assertEqual(host.reads, {})

    def test_read_across_4k_or_with_busy_tag_refused(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 0, [memory_read(1, 0x13000FF8, 4),
                                          memory_read(2, 0x13000000, 1),
                                          memory_read(2, 0x13000100, 1)]))
        self.assertEqual(len(sent(crossbar, 3)), 1)
        self.assertEqual(host.records(BULK),
                         [Record(ERROR, 1, ((CAUSE_UR << 8) | MEM_READ,)),
                          Record(ERROR, 2, ((CAUSE_UR << 8) | MEM_READ,))])

    def test_fifth_read_waits_with_its_frame(self):
        crossbar, host = bridge()
        reads = [memory_read(tag, 0x13000000 + 0x100 * tag, 1) for tag in range(5)]
        host.receive(host_frame(BULK, 0, reads + [Record(REG_READ, 9, (0x40,))]))
        self.assertEqual(len(sent(crossbar, 3)), 4)
        self.assertEqual(host.records(BULK), [])
        crossbar.completion(3, 0, 0x0000, sent(crossbar, 3)[2].tag, 4, 0x1, STATUS_SC)
        crossbar.settle()
        self.assertEqual(len(sent(crossbar, 3)), 5)
        self.assertEqual([record.kind for record in host.records(BULK)], [MEM_DATA, REG_DATA])


class TriggerTest(unittest.TestCase):

    def test_trigger_record_becomes_message(self):
        crossbar, host = bridge()
        host.receive(host_frame(TRIGGER, 0, [trigger(3, 0x0500, 0x77, 0xCAFE)]))
        message = sent(crossbar, 4)[0]
        self.assertEqual((message.vc, message.message, message.requester, message.tag),
                         (1, True, 0, 3))
        self.assertEqual(message.address, (0x0500 << 48) | 0x77)
        self.assertEqual(message.data, (0xCAFE,))

    def test_trigger_passes_waiting_bulk_records(self):
        crossbar, host = bridge()
        reads = [memory_read(tag, 0x13000000 + 0x100 * tag, 1) for tag in range(5)]
        host.receive(host_frame(BULK, 0, reads))
        host.receive(host_frame(TRIGGER, 0, [trigger(3, 0x0500, 1, 2)]))
        self.assertEqual(len(sent(crossbar, 4)), 1)
        self.assertEqual(len(host.pending), 1)

    def test_wrong_message_code_refused(self):
        crossbar, host = bridge()
        host.receive(host_frame(TRIGGER, 0, [trigger(3, 0x0500, 1, 1, code=0x20)]))
        self.assertEqual(sent(crossbar, 4), [])
        self.assertEqual(host.records(BULK),
                         [Record(ERROR, 3, ((CAUSE_UR << 8) | TRIGGER_RECORD,))])

    def test_slot_trigger_reaches_host(self):
        crossbar, host = bridge()
        crossbar.submit(2, crossbar_message(2, 0x1234, 0xBEEF))
        crossbar.settle()
        self.assertEqual(host.records(TRIGGER),
                         [Record(TRIGGER_RECORD, 6, ((0x0300 << 16) | 0x7F, 0x1234, 0xBEEF))])
        self.assertFalse(crossbar.vc1_busy[2])


def crossbar_message(source, number, data):
    return Tlp(vc=1, kind=POSTED, length=1, requester=(source + 1) << 8, tag=6,
               with_data=True, message=True, address=number, data=(data,))


class TimeoutTest(unittest.TestCase):

    def test_read_times_out(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 0, [memory_read(4, 0x13000000, 2)]), now=100)
        host.advance(100 + TIMEOUT_EARLIEST - 1)
        self.assertEqual(host.records(BULK), [])
        host.advance(100 + TIMEOUT_LATEST)
        self.assertEqual(host.records(BULK),
                         [Record(ERROR, 4, ((CAUSE_TIMEOUT << 8) | MEM_READ,))])
        crossbar.completion(3, 0, 0x0000, 0, 8, 0x1, STATUS_SC)
        self.assertEqual(len(host.records(BULK)), 1)
        self.assertEqual(host.counters["unexpected_completion"], 1)
        self.assertEqual(host.timed_out, {})

    def test_late_completion_does_not_answer_tag_used_again(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 0, [memory_read(0x7F, 0x13000000)]), now=100)
        host.advance(100 + TIMEOUT_LATEST)
        host.receive(host_frame(BULK, 1, [memory_read(0x7F, 0x14000000)]))
        first, second = sent(crossbar, 3)[0].tag, sent(crossbar, 4)[0].tag
        self.assertNotEqual(first, second)
        crossbar.completion(3, 0, 0x0000, first, 4, 0xA, STATUS_SC)
        crossbar.completion(4, 0, 0x0000, second, 4, 0xB, STATUS_SC)
        records = host.records(BULK)
        self.assertEqual([(record.kind, record.tag) for record in records],
                         [(ERROR, 0x7F), (MEM_DATA, 0x7F)])
        self.assertEqual(records[1].words[1:], payload_words(0xB, 1))
        self.assertEqual(host.counters["unexpected_completion"], 1)
        self.assertEqual((host.reads, host.timed_out), ({}, {}))

    def test_same_card_and_tag_again(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 0, [memory_read(0x7E, 0x13000000, 2)]), now=0)
        host.advance(TIMEOUT_LATEST)
        host.receive(host_frame(BULK, 1, [memory_read(0x7E, 0x13000100)]))
        first, second = (piece.tag for piece in sent(crossbar, 3))
        crossbar.completion(3, 0, 0x0000, first, 4, 0xA, STATUS_SC)
        self.assertEqual(list(host.timed_out), [first])
        crossbar.completion(3, 0, 0x0000, second, 4, 0xB, STATUS_SC)
        self.assertEqual([(record.kind, record.tag) for record in host.records(BULK)],
                         [(ERROR, 0x7E), (MEM_DATA, 0x7E)])
        crossbar.completion(3, 0, 0x0000, first, 4, 0xC, STATUS_SC)
        self.assertEqual(host.timed_out, {})
        self.assertEqual(host.counters["unexpected_completion"], 2)

    def test_read_waits_while_four_timed_out_reads_are_held(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 0, [memory_read(tag, 0x13000000 + 0x100 * tag)
                                          for tag in range(4)]), now=0)
        host.advance(TIMEOUT_LATEST)
        host.receive(host_frame(BULK, 1, [memory_read(9, 0x13001000)]))
        self.assertEqual(len(sent(crossbar, 3)), 4)
        crossbar.completion(3, 0, 0x0000, sent(crossbar, 3)[1].tag, 4, 0, STATUS_CA)
        crossbar.settle()
        self.assertEqual(len(sent(crossbar, 3)), 5)
        self.assertEqual(sent(crossbar, 3)[4].tag, 4)

    def test_timed_out_tag_released_after_fallback(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 0, [memory_read(1, 0x13000000)]), now=0)
        host.advance(TIMEOUT_LATEST)
        host.advance(RELEASE_EARLIEST - 1)
        self.assertEqual(list(host.timed_out), [0])
        with self.assertRaises(HostError):
            host.advance(RELEASE_EARLIEST)
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 0, [memory_read(1, 0x13000000)]), now=0)
        host.advance(TIMEOUT_LATEST)
        host.advance(RELEASE_LATEST)
        self.assertEqual(host.timed_out, {})


class TagTest(unittest.TestCase):

    def test_mrd_tags_count_and_pass_held_tags(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 0, [memory_read(0x40, 0x13000000)]), now=0)
        host.advance(TIMEOUT_LATEST)
        tags = []
        for number in range(260):
            host.receive(host_frame(BULK, number + 1, [memory_read(0x41, 0x14000000)]))
            request = sent(crossbar, 4)[-1]
            tags.append(request.tag)
            crossbar.completion(4, 0, 0x0000, request.tag, 4, 0, STATUS_SC)
        self.assertEqual(tags[:255], list(range(1, 256)))
        self.assertEqual(tags[255:], [1, 2, 3, 4, 5])
        self.assertEqual(list(host.timed_out), [0])

    def test_answer_inside_window_is_not_defined(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 0, [memory_read(4, 0x13000000, 2)]), now=0)
        with self.assertRaises(HostError):
            host.advance(TIMEOUT_EARLIEST)


class CompareTest(unittest.TestCase):

    def run_bridge(self):
        crossbar, host = bridge()
        host.receive(host_frame(BULK, 0, [memory_read(1, 0x13000000, 4),
                                          Record(REG_READ, 2, (0x000,))]))
        host.receive(host_frame(TRIGGER, 0, [trigger(5, 0x0100, 1, 2)]))
        crossbar.completion(3, 0, 0x0000, sent(crossbar, 3)[0].tag, 16, 0x5, STATUS_SC)
        crossbar.submit(1, crossbar_message(1, 7, 8))
        crossbar.settle()
        return host

    def root_frames(self, host, split=1):
        records = host.records(BULK)
        frames = [make_frame(BULK, 0, 1, 1, records[:split], HOST_MAC, ROOT_MAC).encode(),
                  make_frame(TRIGGER, 0, 1, 1, host.records(TRIGGER), HOST_MAC,
                             ROOT_MAC).encode(),
                  make_frame(BULK, 1, 1, 1, records[split:], HOST_MAC, ROOT_MAC).encode(),
                  make_frame(ACK_ONLY, 0, 1, 1, (), HOST_MAC, ROOT_MAC).encode()]
        return frames

    def test_matching_run_passes_whatever_the_frame_cuts(self):
        host = self.run_bridge()
        for split in (0, 1, 2):
            self.assertEqual(check_root_frames(self.root_frames(host, split), host, ROOT_MAC),
                             [])

    def test_expected_files(self):
        host = self.run_bridge()
        with tempfile.TemporaryDirectory() as directory:
            write_host_expected(host, Path(directory))
            bulk = (Path(directory) / "host_bulk.rec").read_text().splitlines()
            trigger_lines = (Path(directory) / "host_trigger.rec").read_text().splitlines()
        self.assertEqual(len(bulk), 3)
        self.assertEqual(bulk[1], "81020001 00000000 52435430")
        self.assertEqual(trigger_lines[1], "05060001 0200007F 00000007 00000008")

    def test_mismatches_found(self):
        host = self.run_bridge()
        frames = self.root_frames(host)
        swapped = [frames[2], frames[1], frames[0], frames[3]]
        self.assertTrue(check_root_frames(swapped, host))
        changed = bytearray(frames[0])
        changed[-1] ^= 1
        self.assertTrue(check_root_frames([bytes(changed)] + frames[1:], host))
        self.assertTrue(check_root_frames(frames[:2] + frames[3:], host))
        self.assertTrue(check_root_frames(frames, host, HOST_MAC))
        records = host.records(BULK)
        renumbered = [make_frame(BULK, 0, 1, 1, records[:1], HOST_MAC, ROOT_MAC).encode(),
                      frames[1],
                      make_frame(BULK, 2, 1, 1, records[1:], HOST_MAC, ROOT_MAC).encode()]
        self.assertEqual(len(check_root_frames(renumbered, host)), 1)


class SystemStimulusTest(unittest.TestCase):

    CASE = support.CASES / "host_bridge.stim"

    def test_case_records(self):
        crossbar, host = run_system(self.CASE.read_text())
        bulk = host.records(BULK)
        self.assertEqual([(record.kind, record.tag) for record in bulk],
                         [(REG_DATA, 2), (MEM_DATA, 4), (ERROR, 7), (ERROR, 8)])
        self.assertEqual(bulk[0].words, (0x40, 0x1234))
        self.assertEqual(bulk[1].words[0], completion_word(0, 16, 0x00))
        self.assertEqual(bulk[2].words, ((CAUSE_UR << 8) | MEM_READ,))
        self.assertEqual(bulk[3].words, ((CAUSE_TIMEOUT << 8) | MEM_READ,))
        self.assertEqual(host.records(TRIGGER),
                         [Record(TRIGGER_RECORD, 6, ((0x0200 << 16) | 0x7F, 0x99, 0xBEEF))])
        self.assertEqual(host.counters["frames_discarded"], 1)
        self.assertEqual([(piece.vc, piece.kind) for piece in sent(crossbar, 2)],
                         [(0, POSTED), (0, NONPOSTED), (1, POSTED)])
        self.assertEqual(sent(crossbar, 2)[0].data[0], 0x55)

    def test_answer_goes_to_the_oldest_read_owed(self):
        text = self.CASE.read_text().split("# a trigger to card 2")[0]
        text += ("30 hostframe bulk 1 0 0\n30 memread 5 0x12000300 4\n"
                 "72800 hostframe bulk 2 0 0\n72800 memread 5 0x12000400 4\n"
                 "72810 answer 2 5 4 0x1\n72820 answer 2 5 4 0x2\n")
        crossbar, host = run_system(text)
        records = host.records(BULK)
        self.assertEqual([(record.kind, record.tag) for record in records],
                         [(REG_DATA, 2), (MEM_DATA, 4), (ERROR, 5), (MEM_DATA, 5)])
        self.assertEqual(records[3].words[1:], payload_words(0x2, 1))
        self.assertEqual(host.counters["unexpected_completion"], 1)
        with self.assertRaises(HostError):
            run_system(text + "72830 answer 2 5 4 0x3\n")

    def test_record_outside_frame_refused(self):
        with self.assertRaises(HostError):
            run_system("10 regread 1 0x40\n")

    def test_command_line(self):
        with tempfile.TemporaryDirectory() as directory:
            command = [sys.executable, "-m", "rootcard_model.host", str(self.CASE),
                       "-o", directory]
            result = subprocess.run(command, cwd=support.MODEL_PATH, capture_output=True,
                                    text=True, check=False)
            self.assertEqual(result.returncode, 0, result.stderr)
            lines = (Path(directory) / "host_bulk.rec").read_text().splitlines()
            self.assertEqual(len(lines), 5)
            self.assertTrue((Path(directory) / "link2.tlp").exists())
            bad = Path(directory) / "bad.stim"
            bad.write_text("10 regread 1\n")
            result = subprocess.run(command[:3] + [str(bad), "-o", directory],
                                    cwd=support.MODEL_PATH, capture_output=True, text=True,
                                    check=False)
            self.assertEqual(result.returncode, 1)


if __name__ == "__main__":
    unittest.main()
