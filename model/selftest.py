#!/usr/bin/env python3
# Loupe-AWB model self-test

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from loupe_awb_model import LoupeAwb, gain, log2_q47, smooth_h, smooth_v

OKAY = 0
SLVERR = 2
failures = []


def check(name, got, expected):
    if got == expected:
        print(f"PASS {name}")
    else:
        print(f"FAIL {name}: got {got}, expected {expected}")
        failures.append(name)


def frame(width, height, pixel):
    pixels = []
    for y in range(height):
        for x in range(width):
            r, g, b = pixel(x, y)
            pixels.append((int(x == 0 and y == 0), int(x == width - 1), r, g, b))
    return pixels


def grid_word(u, v, c):
    return (u & 0x3FF) | (v & 0x3FF) << 10 | c << 20


def center_word(cu, cv):
    return (cu & 0x3FF) | (cv & 0x3FF) << 16


def write_all(model, writes):
    return [model.axi_write(addr, data) for addr, data in writes]


def commit_with_empty_grid(model):
    writes = [(0x400 + 4 * n, 0) for n in range(256)] + [(0x008, 1)]
    return write_all(model, writes) == [OKAY] * len(writes)


def reset_values():
    print("-- reset values and zero-sum rule")
    rng = random.Random(1)
    for K, share in ((2, 512), (3, 341), (4, 256)):
        model = LoupeAwb(K)
        pixels = frame(40, 6, lambda x, y: (rng.randrange(4096), rng.randrange(4096), rng.randrange(4096)))
        outputs, traces = model.push(pixels, trace=True)
        check(f"K={K} output equals input at reset values", outputs, pixels)
        check(f"K={K} zero-sum stored weights", traces[100]["w"], [share] * (K - 1))
        check(f"K={K} zero-sum last weight", traces[100]["wall"][-1], 1024 - share * (K - 1))
        check(f"K={K} ID", model.axi_read(0x000), (0x41570100 + K, OKAY))


def front_end():
    print("-- chroma front end")
    check("L(0) taken as L(1)", (log2_q47(0), log2_q47(1)), (0, 0))
    check("L(3)", log2_q47(3), 203)
    check("L(2064)", log2_q47(2064), 1409)
    check("L(4095)", log2_q47(4095), 1535)

    model = LoupeAwb(3)
    pixels = [(1, 0, 3, 4095, 0), (0, 0, 4095, 3, 4095), (0, 0, 2064, 2048, 2048), (0, 0, 2048, 2064, 2064)]
    traces = model.push(pixels, trace=True)[1]
    check("luma of (3, 4095, 0)", traces[0]["luma"], 2400)
    check("u, v saturate high", (traces[0]["u"], traces[0]["v"]), (511, 511))
    check("u, v saturate low", (traces[1]["u"], traces[1]["v"]), (-512, -512))
    check("u of -1 >>> 1 is -1", (traces[2]["u"], traces[2]["v"]), (-1, 0))
    check("luma of (2064, 2048, 2048)", traces[2]["luma"], 2053)
    check("u of +1 >>> 1 is 0", (traces[3]["u"], traces[3]["v"]), (0, 0))


def tile_weight_gain():
    print("-- tile interpolator, weight unit and gain unit")
    model = LoupeAwb(3)

    # 2 x 2 tiles of 8 x 8 pixels in the inactive bank
    grid = {0: grid_word(100, -20, 200), 1: grid_word(-100, 20, 0),
            16: grid_word(50, 0, 100), 17: grid_word(0, -512, 255)}
    writes = [(0x400 + 4 * n, word) for n, word in grid.items()]
    writes += [(0x00C, 0x0011), (0x010, 0x0005)]
    writes += [(0x020, center_word(0, 0)), (0x024, center_word(10, -10)), (0x028, center_word(-5, 20))]
    writes += [(0x300 + 4 * i, 1000 - 10 * i) for i in range(64)]
    writes += [(0x040 + 0x40 * k + 4 * j, value) for k, diagonal in enumerate((0x100, 0x200, 0x080))
               for j, value in enumerate((diagonal, 0, 0, 0, diagonal, 0, 0, 0, diagonal))]
    writes += [(0x0C4, 0xF00)]
    check("configuration writes", write_all(model, writes), [OKAY] * len(writes))

    # grid not yet in use
    gray = frame(16, 3, lambda x, y: (1000, 1000, 1000))
    traces = model.push(gray, trace=True)[1]
    check("tile estimate zero before the first swap", {(t["ut"], t["vt"], t["ct"]) for t in traces}, {(0, 0, 0)})

    check("commit", model.axi_write(0x008, 1), OKAY)
    check("STATUS while pending", model.axi_read(0x004), (0x1, OKAY))
    outputs, traces = model.push(gray, trace=True)
    check("STATUS after the swap", model.axi_read(0x004), (0x6, OKAY))

    # pixel (4, 2), ax = 64, ay = 32
    pixel = traces[2 * 16 + 4]
    check("tile interpolation", (pixel["ut"], pixel["vt"], pixel["ct"]), (6, -64, 119))
    check("tile clamped at the right", traces[2 * 16 + 12]["ut"], -75)
    check("confidence blend", (pixel["ub"], pixel["vb"]), (3, -30))
    check("squared distance", pixel["d2"], [909, 449, 2564])
    check("table index", pixel["idx"], [28, 14, 63])
    check("exponent sum", (pixel["e"], pixel["S"]), ([720, 860, 370], 1950))
    check("normalized weights", pixel["w"], [378, 452])
    check("smoothers pass weights at a = 0", (pixel["h"], pixel["v_w"]), ([378, 452], [378, 452]))
    check("all weights", pixel["wall"], [378, 452, 194])
    check("blended matrix", pixel["M"], [345, -48, 0, 0, 345, 0, 0, 0, 345])
    check("gain output", outputs[2 * 16 + 4], (0, 0, 1160, 1348, 1348))

    print("-- gain saturation")
    full = [[2047] * 9, [2047] * 9, [-2048] * 9]
    check("sat12 of the blended matrix", gain([512, 513], full, 100, 0, 0), ([512, 513, -1], [2047] * 9, (800, 800, 800)))
    check("satu12 high", gain([341, 341], [[2047] * 9] * 3, 1000, 1000, 1000)[2], (4095, 4095, 4095))
    check("satu12 low", gain([341, 341], [[-2048] * 9] * 3, 1000, 1000, 1000)[2], (0, 0, 0))


def dr3_setup(exp_values, edge_value):
    model = LoupeAwb(3)
    writes = [(0x020, center_word(0, 0)), (0x024, center_word(3, 0)), (0x028, center_word(-500, -500))]
    writes += [(0x300 + 4 * i, value) for i, value in exp_values.items()]
    writes += [(0x200 + 4 * 22, edge_value)]
    writes += [(0x040 + 0x80 + 4 * j, 0x7FF if j in (0, 4, 8) else 0) for j in range(9)]
    check("DR-3 configuration", (write_all(model, writes), commit_with_empty_grid(model)), ([OKAY] * len(writes), True))
    return model


def smoothers():
    print("-- smoothers and signed last weight (DR-3)")
    check("smooth_h (511, 513)/(512, 512)", smooth_h(128, [511, 513], [512, 512]), [512, 513])
    check("smooth_h (2, 1022)/(1, 1023)", smooth_h(128, [2, 1022], [1, 1023]), [2, 1023])
    check("smooth_v (511, 513)/(512, 512)", smooth_v(128, [511, 513], [512, 512]), [512, 513])
    check("smooth_v (2, 1022)/(1, 1023)", smooth_v(128, [2, 1022], [1, 1023]), [2, 1023])
    check("smooth_h restart", smooth_h(None, [900, 100], [5, 6]), [5, 6])

    # pixel A has chroma (0, 0) and luma 2048, pixel B (1, 0) and luma 2070
    pixel_a = (2048, 2048, 2048)
    pixel_b = (2048, 2080, 2080)
    cases = (("(511, 513)/(512, 512)", {0: 511, 9: 513, 1: 512, 4: 512}, [511, 513], [512, 512], [512, 513]),
             ("(2, 1022)/(1, 1023)", {0: 2, 9: 1022, 1: 1, 4: 1023}, [2, 1022], [1, 1023], [2, 1023]))
    for label, exp_values, previous, current, expected in cases:
        model = dr3_setup(exp_values, 128)
        row = frame(16, 1, lambda x, y: pixel_b if x == 1 else pixel_a)
        outputs, traces = model.push(row, trace=True)
        check(f"horizontal {label} a", traces[1]["ah"], 128)
        check(f"horizontal {label} inputs", (traces[0]["h"], traces[1]["w"]), (previous, current))
        check(f"horizontal {label} result", traces[1]["h"], expected)
        check(f"horizontal {label} weights", traces[1]["wall"], expected + [-1])
        check(f"horizontal {label} sum", sum(traces[1]["wall"]), 1024)

        model = dr3_setup(exp_values, 128)
        rows = frame(16, 2, lambda x, y: pixel_b if y == 1 else pixel_a)
        outputs, traces = model.push(rows, trace=True)
        below = traces[16 + 5]
        check(f"vertical {label} a", (below["ah"], below["av"]), (0, 128))
        check(f"vertical {label} inputs", (traces[5]["v_w"], below["h"]), (previous, current))
        check(f"vertical {label} result", below["v_w"], expected)
        check(f"vertical {label} weights", below["wall"], expected + [-1])
        check(f"vertical {label} read only written words", model.undefined_reads, 0)

    # matrices 1, 1, 2047/256 give M = (1025 * 256 - 2047 + 512) >> 10 = 254
    model = dr3_setup(cases[0][1], 128)
    outputs, traces = model.push(frame(16, 1, lambda x, y: pixel_b if x == 1 else pixel_a), trace=True)
    check("gain with a last weight of -1", (traces[1]["M"][0], outputs[1]), (254, (0, 0, 2032, 2064, 2064)))


def saturation():
    print("-- stored weight saturation (DR-2)")
    for K in (2, 3, 4):
        for near in range(K):
            model = LoupeAwb(K)
            writes = [(0x020 + 4 * k, center_word(0, 0) if k == near else center_word(-500, 500))
                      for k in range(K)]
            writes += [(0x300, 1000)]
            write_all(model, writes)
            commit_with_empty_grid(model)
            traces = model.push(frame(16, 1, lambda x, y: (2000, 2000, 2000)), trace=True)[1]
            expected = [0] * K
            expected[near] = 1023 if near < K - 1 else 1024
            if near < K - 1:
                expected[-1] = 1
            check(f"K={K} chroma on center {near}", traces[3]["wall"], expected)


def weight_sums():
    print("-- weights total 1024 under random settings")
    rng = random.Random(7)
    for K in (2, 3, 4):
        model = LoupeAwb(K)
        writes = [(0x400 + 4 * n, rng.getrandbits(28)) for n in range(256)]
        writes += [(0x00C, 0x1133), (0x010, 0x0104)]
        writes += [(0x020 + 4 * k, rng.getrandbits(32)) for k in range(K)]
        writes += [(0x200 + 4 * i, rng.randrange(256)) for i in range(64)]
        writes += [(0x300 + 4 * i, rng.choice((0, 1, 2, 65535, rng.randrange(65536)))) for i in range(64)]
        writes += [(0x008, 1)]
        write_all(model, writes)
        pixels = frame(64, 32, lambda x, y: (rng.randrange(4096), rng.randrange(4096), rng.randrange(4096)))
        traces = model.push(pixels, trace=True)[1]
        check(f"K={K} every total is 1024", {sum(t["wall"]) for t in traces}, {1024})
        stored = [value for t in traces for value in t["w"] + t["h"] + t["v_w"]]
        check(f"K={K} stored, h and v within 0 to 1023", (min(stored) >= 0, max(stored) <= 1023), (True, True))


def positions():
    print("-- pixel position and errors")
    model = LoupeAwb(3)
    traces = model.push([(0, 0, 1, 1, 1)] * 3, trace=True)[1]
    check("first pixel after reset is (0, 0) without sof", [(t["x"], t["y"]) for t in traces], [(0, 0), (1, 0), (2, 0)])

    pixels = frame(16, 3, lambda x, y: (1, 1, 1))
    traces = model.push(pixels, trace=True)[1]
    check("positions of a 16 x 3 frame", [(t["x"], t["y"]) for t in traces],
          [(x, y) for y in range(3) for x in range(16)])
    check("no error at width 16", model.status(), 0)

    model.push(frame(15, 2, lambda x, y: (1, 1, 1)))
    check("err_narrow at width 15", model.status(), 0x100)
    check("W1C of err_wide leaves err_narrow", (model.axi_write(0x004, 0x200), model.status()), (OKAY, 0x100))
    check("W1C of err_narrow", (model.axi_write(0x004, 0x100), model.status()), (OKAY, 0))

    traces = model.push(frame(2049, 1, lambda x, y: (1, 1, 1)), trace=True)[1]
    check("err_wide at width 2049", model.status(), 0x200)
    check("x saturates at 2047", [t["x"] for t in traces[-3:]], [2046, 2047, 2047])
    model.axi_write(0x004, 0x300)

    pixels = [(int(n == 0), 1, 1, 1, 1) for n in range(4098)]
    traces = model.push(pixels, trace=True)[1]
    check("y saturates at 4095", [t["y"] for t in traces[-3:]], [4095, 4095, 4095])
    check("sof restarts at (0, 0)", [(t["x"], t["y"]) for t in model.push([(1, 0, 1, 1, 1)], trace=True)[1]], [(0, 0)])


def registers():
    print("-- register map")
    model = LoupeAwb(3)
    check("reset GEOMETRY", model.axi_read(0x00C), (0x44FF, OKAY))
    check("reset SHIFTS", model.axi_read(0x010), (0, OKAY))
    check("reset MATRIX 2", [model.axi_read(0x0C0 + 4 * j)[0] for j in range(9)],
          [0x100, 0, 0, 0, 0x100, 0, 0, 0, 0x100])
    check("reset STATUS and COMMIT", (model.axi_read(0x004), model.axi_read(0x008)), ((0, OKAY), (0, OKAY)))

    slverr_reads = (0x014, 0x01C, 0x02C, 0x03C, 0x064, 0x07C, 0x100, 0x140, 0x1FC, 0x800, 0xFFC)
    check("unmapped and k >= K reads", [model.axi_read(a) for a in slverr_reads], [(0, SLVERR)] * len(slverr_reads))
    check("unmapped and k >= K writes", [model.axi_write(a, 1) for a in slverr_reads], [SLVERR] * len(slverr_reads))
    check("write to ID", (model.axi_write(0x000, 0), model.axi_read(0x000)), (SLVERR, (0x41570103, OKAY)))
    check("partial strobe", (model.axi_write(0x00C, 0x1111, strb=0x7), model.axi_read(0x00C)), (SLVERR, (0x44FF, OKAY)))
    check("byte address bits 1:0 ignored", model.axi_read(0x00F), (0x44FF, OKAY))

    masked = ((0x00C, 0x77FF), (0x010, 0x0F0F), (0x028, 0x03FF03FF), (0x0E0, 0xFFF), (0x2FC, 0xFF), (0x3FC, 0xFFFF))
    for addr, mask in masked:
        check(f"unnamed bits at 0x{addr:03X}", (model.axi_write(addr, 0xFFFFFFFF), model.axi_read(addr)), (OKAY, (mask, OKAY)))
    check("GRID write and read", (model.axi_write(0x7FC, 0xFFFFFFFF), model.axi_read(0x7FC)), (OKAY, (0, OKAY)))
    check("STATUS write of other bits", (model.axi_write(0x004, 0xFF), model.status()), (OKAY, 0))

    print("-- staged settings and commit")
    model = LoupeAwb(3)
    writes = [(0x040 + 4 * j, value) for j, value in enumerate((0x080, 0, 0, 0, 0x080, 0, 0, 0, 0x080))]
    writes += [(0x080 + 4 * j, value) for j, value in enumerate((0x080, 0, 0, 0, 0x080, 0, 0, 0, 0x080))]
    writes += [(0x0C0 + 4 * j, value) for j, value in enumerate((0x080, 0, 0, 0, 0x080, 0, 0, 0, 0x080))]
    write_all(model, writes)
    pixels = frame(16, 2, lambda x, y: (400, 800, 1200))
    check("staged matrices unused before commit", model.push(pixels), pixels)
    check("COMMIT write of 0", (model.axi_write(0x008, 0), model.status()), (OKAY, 0))
    check("COMMIT write of 1", (commit_with_empty_grid(model), model.axi_read(0x008)), (True, (1, OKAY)))

    refused = (0x008, 0x00C, 0x010, 0x020, 0x040, 0x0C0, 0x400, 0x7FC)
    check("staged, GRID and COMMIT writes refused while pending", [model.axi_write(a, 0) for a in refused], [SLVERR] * len(refused))
    check("refused writes have no effect", (model.axi_read(0x040), model.axi_read(0x00C)), ((0x080, OKAY), (0x44FF, OKAY)))
    check("table and STATUS writes accepted while pending", [model.axi_write(a, 0) for a in (0x004, 0x200, 0x300)], [OKAY] * 3)

    check("pixel without sof keeps the commit pending", (model.push([(0, 0, 400, 800, 1200)])[0], model.status()),
          ((0, 0, 400, 800, 1200), 1))
    outputs = model.push(pixels)
    check("new matrices from the sof pixel on", {o[2:] for o in outputs}, {(200, 400, 600)})
    check("writes accepted after the sof pixel", [model.axi_write(a, 0) for a in refused], [OKAY] * len(refused))
    model.push(pixels)
    check("second commit swaps back", (commit_with_empty_grid(model), model.status()), (True, 0x7))
    model.push(pixels[:1])
    check("STATUS after the second swap", model.status(), 0x4)

    print("-- tables act at once")
    model = LoupeAwb(2)
    model.axi_write(0x024, center_word(300, 0))
    commit_with_empty_grid(model)
    check("weights with an empty EXP table", model.push(frame(16, 1, lambda x, y: (1000, 1000, 1000)), trace=True)[1][5]["w"], [512])
    model.axi_write(0x300, 7)
    check("EXP entry 0 used by the next pixel", model.push([(0, 0, 1000, 1000, 1000)], trace=True)[1][0]["w"], [1023])
    model.axi_write(0x3FC, 7)
    check("EXP entry 63 used by the next pixel", model.push([(0, 0, 1000, 1000, 1000)], trace=True)[1][0]["w"], [512])

    print("-- reset_core")
    model = LoupeAwb(3)
    write_all(model, [(0x400, grid_word(40, -40, 255)), (0x00C, 0x0000), (0x008, 1)])
    before = model.push([(1, 0, 500, 500, 500)], trace=True)[1][0]
    write_all(model, [(0x00C, 0x1111), (0x200, 9), (0x300, 9), (0x040, 0x200)])
    model.push(frame(20, 1, lambda x, y: (2000, 100, 3000)))
    model.reset_core()
    check("settings at reset values", [model.axi_read(a)[0] for a in (0x004, 0x00C, 0x200, 0x300, 0x040)],
          [0, 0x44FF, 0, 0, 0x100])
    pixels = [(0, 0, 500, 600, 700)] * 20
    check("output equals input after reset", model.push(pixels), pixels)
    write_all(model, [(0x00C, 0x0000), (0x008, 1)])
    after = model.push([(1, 0, 500, 500, 500)], trace=True)[1][0]
    check("grid bank contents survive reset", (after["ut"], after["vt"], after["ct"]), (before["ut"], before["vt"], before["ct"]))
    check("grid estimate read back through the swap", (after["ut"], after["vt"], after["ct"]), (40, -40, 255))


def speed():
    import time
    print("-- speed")
    model = LoupeAwb(4)
    rng = random.Random(3)
    write_all(model, [(0x400 + 4 * n, rng.getrandbits(28)) for n in range(256)] + [(0x008, 1)])
    pixels = frame(512, 64, lambda x, y: (rng.randrange(4096), rng.randrange(4096), rng.randrange(4096)))
    start = time.monotonic()
    model.push(pixels)
    seconds = time.monotonic() - start
    print(f"     {len(pixels)} pixels in {seconds:.2f} s")
    check("200,000 pixels would take under 30 s", seconds * 200000 / len(pixels) < 30, True)


def main():
    reset_values()
    front_end()
    tile_weight_gain()
    smoothers()
    saturation()
    weight_sums()
    positions()
    registers()
    speed()
    if failures:
        print(f"SELFTEST FAIL: {len(failures)} checks failed")
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
