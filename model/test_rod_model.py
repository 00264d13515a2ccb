# ============================================================================
# test_rod_model.py : known cases of the reference model
# ============================================================================
import unittest

import rod_model as model


def full_frame(seed):
    return sum(((seed + 17 * channel) % 0xFFFF + 1) << (16 * channel)
               for channel in range(model.CHANNELS))


class CrcTest(unittest.TestCase):

    # Both values were computed by rod_pkg::crc32_word in Icarus Verilog,
    # starting from 0xFFFFFFFF and inverting at the end.
    def test_record_with_one_frame(self):
        frame = (0xABCD << 240) | 0x1234
        record = model.build_record(5, 1, 100, 7, 3, 1, [frame])
        self.assertEqual(record[0], 0x500000001064f8400000000000000)
        self.assertEqual(record[1], 0xabcd12348001)
        self.assertEqual(model.get(model.TRL_CRC, record[2]), 0x0ED5F522)
        self.assertEqual(model.get(model.TRL_LENGTH, record[2]), 3)

    def test_record_without_frames(self):
        status = model.STATUS_TIMEOUT | model.STATUS_LOCK
        record = model.build_record(0x1234, 0x89ABCDEF, 3563, 2, 1, 4, [],
                                    status)
        self.assertEqual(len(record), 2)
        self.assertEqual(record[1], (2 << 32) | 0x4439CE30)


class RecordTest(unittest.TestCase):

    def test_zero_suppress(self):
        frame = (0x0042 << (16 * 15)) | (0x8000 << (16 * 3)) | 0x0001
        self.assertEqual(model.zero_suppress(frame),
                         [0x8009, 0x0001, 0x8000, 0x0042])
        self.assertEqual(model.zero_suppress(0), [0])

    def test_header_fields(self):
        header = model.record_header(0xBEEF, 0x01020304, 0xDEB, 5, 2, 3, 2,
                                     model.STATUS_RX_RESET)
        expected = ((0xBEEF << 112) | (0x01020304 << 80) | (0xDEB << 68)
                    | (5 << 65) | (2 << 63) | (2 << 61) | (2 << 58)
                    | (4 << 55))
        self.assertEqual(header, expected)

    def test_largest_record(self):
        frames = [full_frame(seed) for seed in range(4)]
        record = model.build_record(1, 0, 0, 0, 0, 4, frames)
        self.assertEqual(len(record), 11)
        self.assertEqual(model.get(model.TRL_LENGTH, record[-1]), 11)
        self.assertEqual(model.get(model.HDR_FRAMES, record[0]), 4)

    def test_all_zero_record(self):
        record = model.build_record(1, 0, 0, 0, 0, 4, [0, 0, 0, 0])
        self.assertEqual(record[1:-1], [0])
        self.assertEqual(len(record), 3)

    def test_incomplete_record(self):
        frames = [full_frame(1), 0x5]
        record = model.build_record(9, 3, 7, 1, 2, 4, frames,
                                    model.STATUS_LOCK)
        self.assertEqual(model.get(model.HDR_FRAMES, record[0]), 2)
        self.assertEqual(model.get(model.HDR_STATUS, record[0]),
                         model.STATUS_LOCK)
        # 17 fields, then mask and one channel: 19 fields in 3 words
        self.assertEqual(len(record), 5)
        self.assertEqual(record[3], (0x5 << 32) | (0x1 << 16)
                         | (full_frame(1) >> 240))
        with self.assertRaises(ValueError):
            model.build_record(9, 3, 7, 1, 2, 4, frames)

    def test_region_sizes(self):
        self.assertEqual([model.region_words(w) for w in range(1, 5)],
                         [160, 224, 288, 352])
        for w in range(1, 5):
            self.assertEqual(model.LINKS * model.max_record_words(w),
                             model.region_words(w))


class EventTest(unittest.TestCase):

    def test_pad_and_trailer(self):
        frames = [[] for _ in range(model.LINKS)]
        frames[0] = [0x7]
        records = [model.build_record(3, 2, 40, link // 4, link % 4, 1,
                                      frames[link],
                                      0 if frames[link] else
                                      model.STATUS_TIMEOUT)
                   for link in range(model.LINKS)]
        words = model.build_event(3, 2, 40, 1, records)
        # 31 records of 2 words and one of 3: 65 words, one pad, 68 in all
        self.assertEqual(len(words), 68)
        self.assertEqual(words[-2], 0)
        self.assertEqual(model.get(model.EVH_LENGTH, words[0]), 68)
        self.assertEqual(model.get(model.EVH_INCOMPLETE, words[0]), 31)
        self.assertEqual(model.get(model.EVT_LENGTH, words[-1]), 68)
        self.assertEqual(model.get(model.EVT_EVENT, words[-1]), 3)
        self.assertEqual(model.get(model.EVT_CRC, words[-1]),
                         model.crc32_words(words[:-1]))

    def test_no_pad_and_beats(self):
        link_frames = [[0] for _ in range(model.LINKS)]
        words = model.complete_event(0x10001, 1, 3563, 1, link_frames)
        self.assertEqual(len(words), 2 + 32 * 3)
        self.assertEqual(model.get(model.EVH_EVENT, words[0]), 1)
        beats = model.event_beats(words)
        self.assertEqual(len(beats), 49)
        self.assertEqual(beats[0][:2], (True, False))
        self.assertEqual(beats[-1][:2], (False, True))
        self.assertEqual(beats[0][2] & model.WORD_MASK, words[0])
        self.assertEqual(beats[0][2] >> 128, words[1])
        self.assertTrue(all(not sop and not eop
                            for sop, eop, _ in beats[1:-1]))

    def test_next_trigger(self):
        self.assertEqual(model.next_trigger(4, 3552, 12), (5, 0))
        self.assertEqual(model.next_trigger(4, 3560, 12), (5, 8))
        self.assertEqual(model.next_trigger(4, 100, 12), (4, 112))

    def test_firings_across_orbit_ends(self):
        # Orbits of 3,564 bunches give the same firings as next_trigger
        firings = model.spy_firings((1, 3550), 5, 6, [3564] * 3)
        expected = [(1, 3550)]
        for _ in range(5):
            expected.append(model.next_trigger(*expected[-1], 5))
        self.assertEqual(firings, expected)
        self.assertEqual(firings[3], (2, 1))

    def test_firings_with_short_and_long_orbits(self):
        # A short orbit ends after bunch 3555, so the firing five crossings
        # after 3555 is bunch 4 of the next orbit
        self.assertEqual(model.spy_firings((1, 3550), 5, 4, [3556] * 3),
                         [(1, 3550), (1, 3555), (2, 4), (2, 9)])
        # Without a marker after bunch 3563 the bunch wraps in the same orbit
        self.assertEqual(model.spy_firings((1, 3555), 5, 3, [3600] * 3),
                         [(1, 3555), (1, 3560), (1, 1)])
        # A target beyond the end of its orbit is never reached
        self.assertEqual(model.spy_firings((1, 3560), 5, 3, [3556] * 3), [])


if __name__ == "__main__":
    unittest.main()
