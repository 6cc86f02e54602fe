#!/usr/bin/env python3
"""Hand-worked checks of the reference model's arithmetic; exits 1 on any mismatch."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wcp_model as model

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append("%s: got %r, expected %r" % (name, got, expected))


def check_raises(name, action):
    try:
        action()
    except model.ModelError:
        return
    failures.append("%s: no error raised" % name)


# Gain
check("gain row 0", model.row_gain([4096, None] + [None] * 254, 0), 4096)
check("gain falling segment", model.row_gain([4096, 2048] + [None] * 254, 15), 2176)
check("gain rounds down", model.row_gain([100, 99] + [None] * 254, 1), 99)
check("gain last point", model.row_gain([None] * 255 + [777], 5000), 777)
check_raises("gain unwritten point", lambda: model.row_gain([100, 99] + [None] * 254, 16))
check("apply -32768 x 65535", model.apply_gain(-32768, 65535), -32768)
check("apply 32767 x 65535", model.apply_gain(32767, 65535), 32767)
check("apply 1 x 2048", model.apply_gain(1, 2048), 1)
check("apply -1 x 2048", model.apply_gain(-1, 2048), 0)
check("apply 1 x 2047", model.apply_gain(1, 2047), 0)
check("apply -1 x 2049", model.apply_gain(-1, 2049), -1)
check("apply 3 x 6144", model.apply_gain(3, 6144), 5)

# CORDIC, 12 iterations
check("cordic (3, 4)", model.cordic(3, 4, 12), (8, 614))
check("cordic (-5, 0)", model.cordic(-5, 0, 12), (8, 2057))
check("cordic (0, -7)", model.cordic(0, -7, 12), (12, 3081))
check("cordic (0, 0)", model.cordic(0, 0, 12), (0, 1136))

# Decimator
check("decimate flat", model.decimate([1000] * 16, [64] * 16), 4000)
check("decimate negative", model.decimate([3] * 16, [-1] * 16), -16)
check("decimate largest", model.decimate([76400] * 16, [2047] * 16), 9774416)
for rows, count in ((1, 0), (8, 0), (15, 0), (16, 1), (23, 1), (24, 2), (40, 4), (47, 4), (48, 5), (64, 7)):
    check("decimated rows of %d" % rows, model.decimated_rows(rows), count)

# Log
for value, amplitude in ((-5, 0), (0, 0), (1, 0), (5, 288), (127, 894), (128, 896),
                         (2 ** 23 + 1, 2944), (2 ** 24 - 1, 3071)):
    check("log %d" % value, model.log_amplitude(value), amplitude)

# Threshold edges, T = 256
for beam, below, above in ((0, 341, 342), (511, 372, 373), (200, 273, 274)):
    for value, flagged in ((below, False), (above, True)):
        amplitudes = [0] * 512
        amplitudes[beam] = value
        flags = model.threshold_flags(amplitudes, 256)
        check("threshold beam %d at %d" % (beam, value), flags[beam], flagged)
        check("threshold others at %d" % value, sum(flags), int(flagged))

# Reader
amplitudes = [0] * 512
phases = [0] * 512
flags = [False] * 512
for beam, amplitude, phase, flag in ((0, 300, 1, True), (1, 500, 2, False), (2, 2000, 3, True),
                                     (3, 800, 4, False), (4, 1056, 5, True),
                                     (510, 1000, 10, True), (511, 2000, 20, False)):
    amplitudes[beam], phases[beam], flags[beam] = amplitude, phase, flag
for beam, roll, expected in ((511, 0, (2000, 20, False)),
                             (510, 0, (1000, 10, True)),
                             (510, 127, (1496, 10, True)),
                             (510, 128, (1500, 20, False)),
                             (511, 127, None),
                             (0, -1, None),
                             (1, -256, (300, 1, True)),
                             (447, 16384, (2000, 20, False)),
                             (448, 16384, None),
                             (0, 845, (877, 4, False)),
                             (5, -712, (1738, 3, True)),
                             (2, -712, None)):
    check("reader s=%d roll=%d" % (beam, roll),
          model.reader_sample(amplitudes, phases, flags, beam, roll), expected)

# Record words
check("sample record", model.sample_record(5, 3, 511, 0xABC, 0xFFF), 0x0005001FFEAF0FFF)
check("end record", model.end_record(4095, 7, 300), 0x8FFF00380000012C)

# Registers
registers = model.WcpModel(12)
registers.write(model.ADDR_ROLL, 20000)
check("roll 20000", registers.read(model.ADDR_ROLL, 0xFFFFFFFF), 0x00004000)
registers.write(model.ADDR_ROLL, -20000 & 0xFFFFFFFF)
check("roll -20000", registers.read(model.ADDR_ROLL, 0xFFFFFFFF), 0xFFFFC000)
registers.write(model.ADDR_THRESHOLD, 0x12345)
check("threshold width", registers.read(model.ADDR_THRESHOLD, 0xFFFFFFFF), 0x345)
check("info", registers.read(model.ADDR_INFO, 0xFFFFFFFF), 0x0C0C)

# Two silent pings of 16 rows and 1 row
zero_beat = "B 0 0 0 0000000000000000\n"
last_beat = "B 0 1 1 0000000000000000\n"
row = zero_beat * 255 + "B 0 1 0 0000000000000000\n"
stim = "W 400 00001000\nW 404 00001000\n" + last_beat + row * 15 + zero_beat * 255 + last_beat \
    + zero_beat * 255 + last_beat
check("silent pings", model.expected_records(stim), [(1, 0x8000000800000000), (1, 0x8001000000000000)])
check_raises("unwritten breakpoint in a ping", lambda: model.expected_records(last_beat + row * 2))
check_raises("curve write too close", lambda: model.expected_records(
    "W 400 00001000\nW 404 00001000\n" + last_beat + row + "W 404 00000800\n"))

for failure in failures:
    print("FAIL", failure)
if failures:
    sys.exit(1)
print("PASS model checks")
