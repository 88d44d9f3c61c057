"""Decoder partition at byte level: dl_ beats and CW_CFG in, cw_ beats out."""

from . import rs

COUNTER_MAX = 0xFFFF


def cw_cfg(length, check_bytes, enable=1):
    return (enable << 16) | (check_bytes << 8) | length


def split_cw_cfg(value):
    return value & 0xFF, (value >> 8) & 0x1F, (value >> 16) & 1


class PathDecoder:
    """Codewords of one path, decoded and packed four data bytes a beat."""

    def __init__(self, length, check_bytes):
        if check_bytes % 2 or check_bytes > 16 or not check_bytes + 4 <= length <= 255:
            raise ValueError(f"N={length} R={check_bytes} not allowed")
        self.length = length
        self.check_bytes = check_bytes
        self.codeword = []
        self.waiting = []
        self.beats = []
        self.codewords = 0
        self.errors = 0
        self.failures = 0

    def push(self, byte):
        self.codeword.append(byte)
        if len(self.codeword) < self.length:
            return
        data, status = rs.decode(self.codeword, self.check_bytes)
        self.codeword = []
        self.codewords = min(self.codewords + 1, COUNTER_MAX)
        self.errors = min(self.errors + (status & 0xF), COUNTER_MAX)
        if status & rs.STATUS_FAIL:
            self.failures = min(self.failures + 1, COUNTER_MAX)
        self.waiting.extend((byte, 0, 0) for byte in data[:-1])
        self.waiting.append((data[-1], 1, status))

        # pack four bytes a beat across codeword boundaries
        while len(self.waiting) >= 4:
            lanes, self.waiting = self.waiting[:4], self.waiting[4:]
            data_word = sum(byte << (8 * lane) for lane, (byte, _, _) in enumerate(lanes))
            last = sum(end << lane for lane, (_, end, _) in enumerate(lanes))
            status_byte = sum(status for _, _, status in lanes)
            self.beats.append((data_word, last, status_byte))


class Partition:
    """Four paths of one fec_part. cfg holds the four CW_CFG words."""

    def __init__(self, cfg):
        self.paths = [None] * 4
        for path, value in enumerate(cfg):
            self.write_cfg(path, value)

    def write_cfg(self, path, value):
        length, check_bytes, enable = split_cw_cfg(value)
        old = self.paths[path]
        if not enable:
            self.paths[path] = None
        elif old is None or (old.length, old.check_bytes) != (length, check_bytes):
            self.paths[path] = PathDecoder(length, check_bytes)

    def push_byte(self, path, byte):
        decoder = self.paths[path]
        if decoder is None:
            raise ValueError(f"byte for disabled path {path}")
        decoder.push(byte)

    def push_beat(self, path, keep, data):
        if keep not in (1, 3, 7, 15):
            raise ValueError(f"keep {keep:04b} not allowed")
        for lane in range(keep.bit_length()):
            self.push_byte(path, (data >> (8 * lane)) & 0xFF)

    def counters(self, path):
        decoder = self.paths[path]
        if decoder is None:
            return 0, 0, 0
        return decoder.codewords, decoder.errors, decoder.failures

    def beats(self, path):
        decoder = self.paths[path]
        return [] if decoder is None else decoder.beats
