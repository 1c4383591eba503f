# Loupe-AWB reference model

W_MIN = 16
X_MAX = 2047
Y_MAX = 4095
ID_BASE = 0x41570100

# Register addresses
ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_COMMIT = 0x008
ADDR_GEOMETRY = 0x00C
ADDR_SHIFTS = 0x010
ADDR_CENTER = 0x020
ADDR_MATRIX = 0x040
ADDR_EDGE = 0x200
ADDR_EXP = 0x300
ADDR_GRID = 0x400

# Writable bits
MASK_GEOMETRY = 0x77FF
MASK_SHIFTS = 0x0F0F
MASK_CENTER = 0x03FF03FF
MASK_MATRIX = 0xFFF
MASK_EDGE = 0xFF
MASK_EXP = 0xFFFF
MASK_GRID = 0x0FFFFFFF

# Reset values
RESET_GEOMETRY = 0x44FF
IDENTITY = (0x100, 0, 0, 0, 0x100, 0, 0, 0, 0x100)

OKAY = 0
SLVERR = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# Chroma front end

def log2_q47(c):
    if c == 0:
        c = 1
    n = c.bit_length() - 1
    f = ((c << (11 - n)) - 2048) >> 4
    corr = (f * (128 - f) * 11) >> 12
    return 128 * n + f + corr


LOG2_TABLE = [log2_q47(c) for c in range(4096)]


def front(r, g, b):
    luma = (77 * r + 150 * g + 29 * b + 128) >> 8
    log_r = LOG2_TABLE[r]
    log_g = LOG2_TABLE[g]
    log_b = LOG2_TABLE[b]
    u = clamp((log_g - log_r) >> 1, -512, 511)
    v = clamp((log_g - log_b) >> 1, -512, 511)
    return luma, u, v


# Tile interpolator

def decode_grid_word(word):
    return signed(word, 10), signed(word >> 10, 10), (word >> 20) & 0xFF


def tile(x, y, geometry, read_word):
    cols_m1 = geometry & 0xF
    rows_m1 = (geometry >> 4) & 0xF
    sw = 3 + min((geometry >> 8) & 0x7, 4)
    sh = 3 + min((geometry >> 12) & 0x7, 4)

    tx = min(x >> sw, cols_m1)
    ty = min(y >> sh, rows_m1)
    tx1 = min(tx + 1, cols_m1)
    ty1 = min(ty + 1, rows_m1)
    ax = (x & ((1 << sw) - 1)) << (7 - sw)
    ay = (y & ((1 << sh) - 1)) << (7 - sh)

    # fetch the 2 x 2 window
    top_left = decode_grid_word(read_word(16 * ty + tx))
    top_right = decode_grid_word(read_word(16 * ty + tx1))
    bottom_left = decode_grid_word(read_word(16 * ty1 + tx))
    bottom_right = decode_grid_word(read_word(16 * ty1 + tx1))

    # blend each field
    result = []
    for field in range(3):
        top = top_left[field] * (128 - ax) + top_right[field] * ax
        bottom = bottom_left[field] * (128 - ax) + bottom_right[field] * ax
        result.append((top * (128 - ay) + bottom * ay + 8192) >> 14)
    return tuple(result)


# Weight unit

def weight(u, v, ut, vt, ct, centers, dist_shift, exp_table):
    ub = (u * (256 - ct) + ut * ct + 128) >> 8
    vb = (v * (256 - ct) + vt * ct + 128) >> 8

    d2 = [(ub - cu) ** 2 + (vb - cv) ** 2 for cu, cv in centers]
    idx = [min(distance >> dist_shift, 63) for distance in d2]
    e = [exp_table[i] for i in idx]
    total = sum(e)

    # normalize the stored weights
    stored = len(centers) - 1
    if total == 0:
        w = [1024 // len(centers)] * stored
    else:
        half = total >> 1
        w = [min((e[k] * 1024 + half) // total, 1023) for k in range(stored)]
    return ub, vb, d2, idx, e, total, w


# Edge-aware smoother

def edge_coefficient(step, edge_shift, edge_table):
    return edge_table[min(abs(step) >> edge_shift, 63)]


def recursion(a, previous, current):
    return [(a * p + (256 - a) * c + 128) >> 8 for p, c in zip(previous, current)]


def smooth_h(ah, h_previous, w):
    if ah is None:
        return list(w)
    return recursion(ah, h_previous, w)


def smooth_v(av, v_previous, h):
    if av is None:
        return list(h)
    return recursion(av, v_previous, h)


# Gain unit

def gain(stored, matrices, r, g, b):
    wall = list(stored) + [1024 - sum(stored)]

    blended = []
    for j in range(9):
        acc = sum(wall[k] * matrices[k][j] for k in range(len(wall)))
        blended.append(clamp((acc + 512) >> 10, -2048, 2047))

    out = []
    for row in range(3):
        m0, m1, m2 = blended[3 * row:3 * row + 3]
        out.append(clamp((m0 * r + m1 * g + m2 * b + 128) >> 8, 0, 4095))
    return wall, blended, tuple(out)


# Settings taken by the units at a swap

class Settings:
    def __init__(self, K):
        self.geometry = RESET_GEOMETRY
        self.dist_shift = 0
        self.edge_shift = 0
        self.centers = [(0, 0)] * K
        self.matrices = [list(IDENTITY) for _ in range(K)]


class LoupeAwb:
    def __init__(self, K=3):
        if not 2 <= K <= 4:
            raise ValueError("K must be 2 to 4")
        self.K = K

        # The SRAMs keep their contents over rst_n. A word never written reads as 0
        # and is counted in undefined_reads, because the block would read garbage.
        self.grid = [[None] * 256, [None] * 256]
        self.line = [None] * (X_MAX + 1)
        self.undefined_reads = 0

        self.reset_core()

    def reset_core(self):
        K = self.K

        # staged registers as AXI reads them
        self.reg_geometry = RESET_GEOMETRY
        self.reg_shifts = 0
        self.reg_center = [0] * K
        self.reg_matrix = [list(IDENTITY) for _ in range(K)]
        self.edge_table = [0] * 64
        self.exp_table = [0] * 64
        self.active = Settings(K)

        # grid swap state and status
        self.commit_pending = False
        self.active_bank = 0
        self.grid_valid = False
        self.err_narrow = False
        self.err_wide = False

        # position and recursion state
        self.x = 0
        self.y = 0
        self.fresh = True
        self.previous_eol = False
        self.previous_luma = 0
        self.h_previous = [0] * (K - 1)

    # Register map

    def status(self):
        return (int(self.commit_pending)
                | self.active_bank << 1
                | int(self.grid_valid) << 2
                | int(self.err_narrow) << 8
                | int(self.err_wide) << 9)

    def decode(self, addr):
        addr &= 0xFFC
        if addr in (ADDR_ID, ADDR_STATUS, ADDR_COMMIT, ADDR_GEOMETRY, ADDR_SHIFTS):
            return addr, None
        if ADDR_CENTER <= addr < ADDR_CENTER + 4 * self.K:
            return ADDR_CENTER, (addr - ADDR_CENTER) >> 2
        if ADDR_MATRIX <= addr < ADDR_MATRIX + 0x40 * self.K:
            k, offset = divmod(addr - ADDR_MATRIX, 0x40)
            if offset < 36:
                return ADDR_MATRIX, (k, offset >> 2)
            return None, None
        if ADDR_EDGE <= addr < ADDR_EDGE + 256:
            return ADDR_EDGE, (addr - ADDR_EDGE) >> 2
        if ADDR_EXP <= addr < ADDR_EXP + 256:
            return ADDR_EXP, (addr - ADDR_EXP) >> 2
        if ADDR_GRID <= addr < ADDR_GRID + 1024:
            return ADDR_GRID, (addr - ADDR_GRID) >> 2
        return None, None

    def axi_write(self, addr, data, strb=0xF):
        name, index = self.decode(addr)
        data &= 0xFFFFFFFF
        if name is None or name == ADDR_ID or strb & 0xF != 0xF:
            return SLVERR

        # refuse staged, grid and commit writes until the swap
        staged = (ADDR_COMMIT, ADDR_GEOMETRY, ADDR_SHIFTS, ADDR_CENTER, ADDR_MATRIX, ADDR_GRID)
        if self.commit_pending and name in staged:
            return SLVERR

        if name == ADDR_STATUS:
            if data & 0x100:
                self.err_narrow = False
            if data & 0x200:
                self.err_wide = False
        elif name == ADDR_COMMIT:
            if data & 1:
                self.commit_pending = True
        elif name == ADDR_GEOMETRY:
            self.reg_geometry = data & MASK_GEOMETRY
        elif name == ADDR_SHIFTS:
            self.reg_shifts = data & MASK_SHIFTS
        elif name == ADDR_CENTER:
            self.reg_center[index] = data & MASK_CENTER
        elif name == ADDR_MATRIX:
            k, j = index
            self.reg_matrix[k][j] = data & MASK_MATRIX
        elif name == ADDR_EDGE:
            self.edge_table[index] = data & MASK_EDGE
        elif name == ADDR_EXP:
            self.exp_table[index] = data & MASK_EXP
        elif name == ADDR_GRID:
            self.grid[1 - self.active_bank][index] = data & MASK_GRID
        return OKAY

    def axi_read(self, addr):
        name, index = self.decode(addr)
        if name is None:
            return 0, SLVERR
        if name == ADDR_ID:
            return ID_BASE + self.K, OKAY
        if name == ADDR_STATUS:
            return self.status(), OKAY
        if name == ADDR_COMMIT:
            return int(self.commit_pending), OKAY
        if name == ADDR_GEOMETRY:
            return self.reg_geometry, OKAY
        if name == ADDR_SHIFTS:
            return self.reg_shifts, OKAY
        if name == ADDR_CENTER:
            return self.reg_center[index], OKAY
        if name == ADDR_MATRIX:
            k, j = index
            return self.reg_matrix[k][j], OKAY
        if name == ADDR_EDGE:
            return self.edge_table[index], OKAY
        if name == ADDR_EXP:
            return self.exp_table[index], OKAY
        return 0, OKAY

    # Grid swap

    def swap(self):
        self.active_bank ^= 1
        self.grid_valid = True
        self.commit_pending = False

        # copy the staged settings into the units
        settings = self.active
        settings.geometry = self.reg_geometry
        settings.dist_shift = self.reg_shifts & 0xF
        settings.edge_shift = (self.reg_shifts >> 8) & 0xF
        settings.centers = [(signed(word, 10), signed(word >> 16, 10)) for word in self.reg_center]
        settings.matrices = [[signed(m, 12) for m in row] for row in self.reg_matrix]

    # Pixel position

    def position(self, sof, eol):
        if sof or self.fresh:
            x, y = 0, 0
        elif self.previous_eol:
            x, y = 0, min(self.y + 1, Y_MAX)
        elif self.x == X_MAX:
            self.err_wide = True
            x, y = X_MAX, self.y
        else:
            x, y = self.x + 1, self.y

        if eol and x < W_MIN - 1:
            self.err_narrow = True

        self.x = x
        self.y = y
        self.fresh = False
        self.previous_eol = bool(eol)
        return x, y

    # Pixel stream

    def read_grid_word(self, address):
        word = self.grid[self.active_bank][address]
        if word is None:
            self.undefined_reads += 1
            return 0
        return word

    def push(self, pixels, trace=False):
        K = self.K
        outputs = []
        traces = []

        for sof, eol, r, g, b in pixels:
            sof = int(bool(sof))
            eol = int(bool(eol))
            r &= 0xFFF
            g &= 0xFFF
            b &= 0xFFF

            # The swap ends the pending commit at the sof pixel itself. The block ends it
            # only when that pixel reaches u_gain, so staged writes stay refused longer there.
            if sof and self.commit_pending:
                self.swap()
            settings = self.active

            x, y = self.position(sof, eol)
            luma, u, v = front(r, g, b)

            # interpolate the tile estimate
            if self.grid_valid:
                ut, vt, ct = tile(x, y, settings.geometry, self.read_grid_word)
            else:
                ut, vt, ct = 0, 0, 0

            ub, vb, d2, idx, e, total, w = weight(u, v, ut, vt, ct, settings.centers,
                                                  settings.dist_shift, self.exp_table)

            # horizontal pass, restarting at the row start
            if x == 0:
                ah = None
            else:
                ah = edge_coefficient(luma - self.previous_luma, settings.edge_shift, self.edge_table)
            h = smooth_h(ah, self.h_previous, w)
            self.h_previous = h
            self.previous_luma = luma

            # vertical pass against the line memory
            av = None
            v_above = None
            if y > 0:
                entry = self.line[x]
                if entry is None:
                    self.undefined_reads += 1
                    entry = (0, [0] * (K - 1))
                above_luma, v_above = entry
                av = edge_coefficient(luma - above_luma, settings.edge_shift, self.edge_table)
            v_w = smooth_v(av, v_above, h)
            self.line[x] = (luma, v_w)

            wall, blended, (r_out, g_out, b_out) = gain(v_w, settings.matrices, r, g, b)
            out = (sof, eol, r_out, g_out, b_out)
            outputs.append(out)

            if trace:
                traces.append({
                    "x": x, "y": y, "luma": luma, "u": u, "v": v,
                    "ut": ut, "vt": vt, "ct": ct, "ub": ub, "vb": vb,
                    "d2": d2, "idx": idx, "e": e, "S": total, "w": w,
                    "ah": ah, "h": h, "av": av, "v_w": v_w,
                    "wall": wall, "M": blended, "out": out,
                })

        if trace:
            return outputs, traces
        return outputs
