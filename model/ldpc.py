# ============================================================================
# ldpc.py   Codes, encoder and layered min-sum decoder
# ============================================================================

import numpy as np

Z = 32
COLUMNS = 48
CODEWORD_BITS = Z * COLUMNS
LLR_MAX = 31
EDGE_MAX = 7


# ----------------------------------------------------------------------------
# CRC-16, polynomial x^16 + x^12 + x^5 + 1
# ----------------------------------------------------------------------------

def crc16(bits):
    register = 0xFFFF
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ (int(bit) & 1)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x1021
    return register


def append_crc(payload):
    payload = [int(b) & 1 for b in payload]
    register = crc16(payload)
    return payload + [(register >> (15 - i)) & 1 for i in range(16)]


# ----------------------------------------------------------------------------
# Code
# ----------------------------------------------------------------------------

class Code:
    """Base matrix in processing order: layers[p] = [(block_row, col, shift), ...]."""

    def __init__(self, name, block_rows, info_columns, order, rows):
        self.name = name
        self.block_rows = block_rows
        self.info_columns = info_columns
        self.info_bits = Z * info_columns
        self.order = list(order)
        self.rows = {row: sorted(entries) for row, entries in rows.items()}
        self.layers = [[(col, shift) for col, shift in self.rows[row]] for row in self.order]
        self.circulants = sum(len(layer) for layer in self.layers)
        self._index = [np.array([[Z * col + (r + shift) % Z for r in range(Z)]
                                 for col, shift in layer]) for layer in self.layers]

    # Base matrix as a block_rows x 48 array, -1 for empty
    def base_matrix(self):
        base = -np.ones((self.block_rows, COLUMNS), dtype=int)
        for row, entries in self.rows.items():
            for col, shift in entries:
                base[row, col] = shift
        return base

    def column_degrees(self):
        return (self.base_matrix() >= 0).sum(axis=0)

    def parity_check_matrix(self):
        h = np.zeros((Z * self.block_rows, CODEWORD_BITS), dtype=np.uint8)
        for row, entries in self.rows.items():
            for col, shift in entries:
                for r in range(Z):
                    h[Z * row + r, Z * col + (r + shift) % Z] = 1
        return h

    # Systematic encoder for the dual-diagonal parity part
    def encode(self, info):
        info = np.asarray(info, dtype=np.uint8).reshape(self.info_columns, Z)
        parity_base = self.info_columns
        syndrome = np.zeros((self.block_rows, Z), dtype=np.uint8)
        weight3 = {}
        for row, entries in self.rows.items():
            for col, shift in entries:
                if col < parity_base:
                    syndrome[row] ^= np.roll(info[col], -shift)
                elif col == parity_base:
                    weight3[row] = shift
        parity = np.zeros((COLUMNS - parity_base, Z), dtype=np.uint8)
        parity[0] = np.bitwise_xor.reduce(syndrome, axis=0)
        first = min(weight3)
        middle = [row for row in weight3 if row not in (first, max(weight3))][0]
        parity[1] = syndrome[0] ^ np.roll(parity[0], -weight3[first])
        for row in range(1, self.block_rows - 1):
            word = syndrome[row] ^ parity[row]
            if row == middle:
                word ^= np.roll(parity[0], -weight3[middle])
            parity[row + 1] = word
        return np.concatenate([info.reshape(-1), parity.reshape(-1)])

    def syndrome(self, codeword):
        c = np.asarray(codeword, dtype=np.uint8)
        result = np.zeros((self.block_rows, Z), dtype=np.uint8)
        for row, entries in self.rows.items():
            for col, shift in entries:
                result[row] ^= np.roll(c[Z * col:Z * col + Z], -shift)
        return result

    # Engine schedule in processing order
    def schedule(self):
        last_shift = {}
        for layer in self.layers:
            for col, shift in layer:
                last_shift[col] = shift
        entries = []
        seen = {}
        for layer in self.layers:
            for j, (col, shift) in enumerate(layer):
                turn_first = (shift - seen.get(col, 0)) % Z
                turn_steady = (shift - seen.get(col, last_shift[col])) % Z
                seen[col] = shift
                entries.append(dict(layer_end=(j == len(layer) - 1), col=col, shift=shift,
                                    turn_first=turn_first, turn_steady=turn_steady))
        return entries

    def unload_turns(self):
        last_shift = {}
        for layer in self.layers:
            for col, shift in layer:
                last_shift[col] = shift
        return [(Z - last_shift.get(col, 0)) % Z for col in range(COLUMNS)]

    # Girth of the lifted Tanner graph, from one node of each block column
    def girth(self):
        h = self.parity_check_matrix()
        checks_of = [np.nonzero(h[:, v])[0] for v in range(CODEWORD_BITS)]
        vars_of = [np.nonzero(h[c])[0] for c in range(h.shape[0])]
        best = 10 ** 6
        for col in range(COLUMNS):
            start = Z * col
            distance = {('v', start): 0}
            parent = {('v', start): None}
            frontier = [('v', start)]
            while frontier and 2 * distance[frontier[0]] < best:
                following = []
                for node in frontier:
                    kind, index = node
                    neighbours = checks_of[index] if kind == 'v' else vars_of[index]
                    other = 'c' if kind == 'v' else 'v'
                    for n in neighbours:
                        key = (other, int(n))
                        if key == parent[node]:
                            continue
                        if key in distance:
                            best = min(best, distance[node] + distance[key] + 1)
                        else:
                            distance[key] = distance[node] + 1
                            parent[key] = node
                            following.append(key)
                frontier = following
        return best

    # Stall cycles of the hazard check
    def stalls(self, read_to_write, write_to_read, iterations):
        ready = {}
        cycle = 0
        per_iteration = []
        for _ in range(iterations):
            stalled = 0
            for layer in self.layers:
                for col, _shift in layer:
                    start = max(cycle, ready.get(col, 0))
                    stalled += start - cycle
                    cycle = start + 1
                first_write = cycle - 1 + read_to_write
                for j, (col, _shift) in enumerate(layer):
                    ready[col] = first_write + j + write_to_read
            per_iteration.append(stalled)
        return per_iteration

    # Decoding cycles with the engine to itself. Two cycles lead to the first
    # read request and two follow the last layer's last write request.
    def engine_cycles(self, read_to_write, write_to_read, iterations):
        stalled = sum(self.stalls(read_to_write, write_to_read, iterations))
        reads = iterations * self.circulants + stalled
        return 2 + (reads - 1) + read_to_write + (len(self.layers[-1]) - 1) + 2


# ----------------------------------------------------------------------------
# Layered offset min-sum decoder
# ----------------------------------------------------------------------------

def saturate(x, limit=LLR_MAX):
    return np.clip(x, -limit, limit)


def decode(code, llr, iter_limit=8, early_term=False, offset=1, trace=None):
    """Returns hard decisions, iterations run and the converged flag."""
    p = saturate(np.asarray(llr, dtype=np.int32).copy())
    edges = [np.zeros((len(layer), Z), dtype=np.int32) for layer in code.layers]
    limit = max(1, int(iter_limit))
    iterations = 0
    converged = False
    while iterations < limit:
        iterations += 1
        clean = True
        for number, index in enumerate(code._index):
            read = p[index]
            q = saturate(read - edges[number])
            magnitude = np.abs(q)
            position = np.argmin(magnitude, axis=0)
            lanes = np.arange(Z)
            min1 = magnitude[position, lanes]
            masked = magnitude.copy()
            masked[position, lanes] = 1 << 10
            min2 = masked.min(axis=0)
            negative = q < 0
            product = np.bitwise_xor.reduce(negative, axis=0)
            chosen = np.where(np.arange(len(index))[:, None] == position[None, :], min2, min1)
            mag = np.clip(chosen - offset, 0, EDGE_MAX)
            r = np.where(product[None, :] ^ negative, -mag, mag)
            updated = saturate(q + r)
            edges[number] = r
            p[index] = updated
            failed = bool(np.bitwise_xor.reduce(updated < 0, axis=0).any())
            flipped = bool(((updated < 0) != (read < 0)).any())
            if failed or flipped:
                clean = False
            if trace is not None:
                if number == 0:
                    trace.append(dict(failed=[], flipped=[]))
                if failed:
                    trace[-1]["failed"].append(number)
                if flipped:
                    trace[-1]["flipped"].append(number)
        if early_term and clean:
            converged = True
            break
    return (p < 0).astype(np.uint8), iterations, converged


def status_bits(code, bits, iterations, converged):
    crc_ok = crc16(bits[:code.info_bits]) == 0
    return int(crc_ok) | (int(converged) << 1) | ((iterations & 15) << 2)


# ----------------------------------------------------------------------------
# Code tables
# ----------------------------------------------------------------------------

def load_codes():
    import code_tables
    codes = {}
    for name, table in code_tables.CODES.items():
        codes[name] = Code(name, table["block_rows"], table["info_columns"], table["order"],
                           {int(row): [tuple(e) for e in entries] for row, entries in table["rows"].items()})
    return codes
