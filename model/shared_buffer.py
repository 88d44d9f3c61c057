"""Cycle count of the partition's input side and codeword buffer."""

import random
from collections import deque

from model.casegen import burst_beats, dl_beats, turn_beats

BM_PE = 25
DL_DEPTH = 16
SYNDROME_QUEUE = 4
RESULT_SLOTS = 8
READ_QUEUE = 4
BEAT_SLOTS = 4
CORRECTOR_LATENCY = 6
BURST_WINDOW = 2500


def fold(check_bytes):
    return -(-(check_bytes + 9) // BM_PE)


def latency(check_bytes):
    return check_bytes * fold(check_bytes) + check_bytes // 2 + 6


# Beat orders

def streams_of(lengths):
    return [[0] * length for length in lengths]


def beat_order(beats):
    return [(path, keep.bit_length()) for path, keep, _ in beats]


def round_order(lengths):
    return beat_order(dl_beats(random.Random(0), streams_of(lengths), "round"))


def four_in_step(length, codewords, extra=0):
    return round_order([length * codewords + extra] * 4)


def one_alone(length, codewords):
    return round_order([length * codewords, 0, 0, 0])


def burst12():
    return beat_order(burst_beats(None, streams_of([255 * 12] * 4), 255, 4, 12))


def runs_after_end(run_beats):
    return beat_order(turn_beats(streams_of([255 * 13] * 4), 255, run_beats))


def parked():
    return round_order([0, 252, 252, 252]) + round_order([255 * 16, 0, 0, 0])


class Mix:
    """One workload: settings of the four paths, beat order and rate window."""

    def __init__(self, name, settings, beats, window=None):
        self.name = name
        self.settings = settings
        self.beats = beats
        self.window = window


def mixes():
    four = lambda n, r: [(n, r)] * 4
    table = [
        Mix("p_r2", four(255, 2), four_in_step(255, 13, 1)),
        Mix("p_workload", four(255, 16), four_in_step(255, 13, 1)),
        Mix("p_four_r0", four(255, 0), four_in_step(255, 13, 1)),
        Mix("p_short", four(32, 16), four_in_step(32, 108)),
        Mix("p_one_r16", four(255, 16), one_alone(255, 16)),
        Mix("p_one_r2", four(255, 2), one_alone(255, 16)),
        Mix("p_one_r0", four(255, 0), one_alone(255, 16)),
        Mix("one_n6_r2", four(6, 2), one_alone(6, 400)),
        Mix("one_n20_r16", four(20, 16), one_alone(20, 150)),
        Mix("one_n32_r16", four(32, 16), one_alone(32, 100)),
        Mix("p_burst_r4", four(255, 4), burst12()),
        Mix("p_burst_r6", four(255, 6), burst12()),
        Mix("p_burst16_r2", four(255, 2), runs_after_end(16), BURST_WINDOW),
        Mix("p_burst8_r6", four(255, 6), runs_after_end(8), BURST_WINDOW),
        Mix("p_parked_r16", [(255, 16)] + [(255, 4)] * 3, parked()),
        Mix("p_parked_r2", [(255, 2)] + [(255, 4)] * 3, parked()),
    ]
    return {mix.name: mix for mix in table}


def in_step(length, check_bytes):
    return Mix(f"in_step_n{length}_r{check_bytes}", [(length, check_bytes)] * 4,
               four_in_step(length, 13, 1))


# Buffers

class RegionBuffer:
    """Fixed regions with a staging FIFO per path and reads by path in turn."""

    name = "regions"

    def __init__(self, region_words=64, stage_words=5):
        self.region_words = region_words
        self.stage_words = stage_words
        self.used = [0] * 4
        self.stored = [0] * 4
        self.staged = [0] * 4
        self.readable = [0] * 4
        self.region = [deque() for _ in range(4)]
        self.stage = [deque() for _ in range(4)]
        self.last_pick = 0
        self.peak_words = 0

    def room(self, path, block_start):
        return self.used[path] != self.region_words + self.stage_words

    def sent(self, path, block_start):
        self.used[path] += 1
        self.peak_words = max(self.peak_words, sum(self.used))

    def words_held(self):
        return sum(self.used)

    def evaluate_write(self, word):
        room = [self.stored[p] != self.region_words for p in range(4)]
        staged = [self.staged[p] != 0 for p in range(4)]
        direct = word is not None and not staged[word.path] and room[word.path]
        drain = None
        for p in (3, 2, 1, 0):
            if staged[p] and room[p]:
                drain = p
        if word is not None and staged[word.path] and room[word.path]:
            drain = word.path
        actions = []
        if direct:
            actions.append(("direct", word))
        else:
            if word is not None:
                actions.append(("push", word))
            if drain is not None:
                actions.append(("drain", drain))
        return actions

    def commit_write(self, actions):
        for kind, item in actions:
            if kind == "push":
                self.stage[item.path].append(item)
        for kind, item in actions:
            if kind == "direct":
                self.region[item.path].append(item)
                self.stored[item.path] += 1
            elif kind == "drain":
                self.region[item].append(self.stage[item].popleft())
                self.stored[item] += 1
        for p in range(4):
            self.staged[p] = len(self.stage[p])

    def pick(self):
        for offset in (1, 2, 3, 4):
            p = (self.last_pick + offset) % 4
            if self.readable[p] and self.stored[p]:
                return p
        return None

    def grant(self, path):
        word = self.region[path].popleft()
        return word, [path]

    def commit_read(self, path, frees):
        self.last_pick = path
        self.readable[path] -= 1
        self.stored[path] -= 1
        self.used[path] -= 1

    def result(self, path, words):
        self.readable[path] += words

    def free_credit(self, frees):
        pass


class SharedBuffer:
    """Blocks of block_words words shared by the four paths, read in result order.

    The pool has sram_words / block_words blocks in the SRAM and flop_blocks in flops. With
    fresh_block a codeword starts in a new block, otherwise a path's words fill its blocks
    across codeword ends.
    """

    name = "shared"

    def __init__(self, block_words=4, flop_blocks=4, fresh_block=True, sram_words=256):
        self.block_words = block_words
        self.flop_blocks = flop_blocks
        self.fresh_block = fresh_block
        self.blocks = sram_words // block_words + flop_blocks
        self.blocks_used = 0
        self.words = 0
        self.peak_blocks = 0
        self.peak_words = 0
        self.write_offset = [0] * 4
        self.chain = [deque() for _ in range(4)]
        self.block_fill = {}
        self.block_read = {}
        self.block_count = 0
        self.decoded = deque()
        self.current = None

    def room(self, path, block_start):
        return not block_start or self.blocks_used != self.blocks

    def sent(self, path, block_start):
        self.words += 1
        if block_start:
            self.blocks_used += 1
        self.peak_blocks = max(self.peak_blocks, self.blocks_used)
        self.peak_words = max(self.peak_words, self.words)

    def words_held(self):
        return self.words

    def evaluate_write(self, word):
        return [("write", word)] if word is not None else []

    def commit_write(self, actions):
        for _, word in actions:
            if word.block_start:
                self.block_count += 1
                block = self.block_count
                self.chain[word.path].append(block)
                self.block_fill[block] = deque()
                self.block_read[block] = 0
            block = self.chain[word.path][-1]
            self.block_fill[block].append(word)

    def pick(self):
        if self.current is None and not self.decoded:
            return None
        path = self.current[0] if self.current else self.decoded[0][0]
        return path

    def grant(self, path):
        if self.current is None:
            self.current = list(self.decoded.popleft())
        block = self.chain[path][0]
        word = self.block_fill[block].popleft()
        self.block_read[block] += 1
        self.current[1] -= 1
        frees = []
        last_of_codeword = self.current[1] == 0
        full_read = self.block_read[block] == self.block_words
        if full_read or (self.fresh_block and last_of_codeword):
            frees.append(block)
        if last_of_codeword:
            self.current = None
        return word, frees

    def commit_read(self, path, frees):
        self.words -= 1
        for block in frees:
            self.chain[path].popleft()
            del self.block_fill[block]
            del self.block_read[block]
        self.blocks_used -= len(frees)

    def result(self, path, words):
        self.decoded.append((path, words))


# Partition

class Word:
    def __init__(self, path, size, first, block_start):
        self.path = path
        self.size = size
        self.first = first
        self.block_start = block_start


class Partition:
    """byte_feed, rs_engine, cw_buf and readout, one cycle at a time."""

    def __init__(self, mix, buffer, extra_latency=0, hold_output=False, hold_until=None):
        self.mix = mix
        self.buffer = buffer
        self.extra_latency = extra_latency
        self.hold_output = hold_output
        self.hold_until = hold_until
        self.settings = mix.settings

        # byte_feed
        self.beat = 0
        self.lane = 0
        self.position = [0] * 4
        self.data_count = [0] * 4
        self.pack = [0] * 4
        self.path_words = [0] * 4
        self.open_codewords = 0
        self.stage_byte = None
        self.pops = [0]

        # rs_engine
        self.syndrome_queue = deque()
        self.array_left = 0
        self.array_item = None
        self.array_done = None
        self.check_left = None
        self.check_item = None
        self.result_line = deque()

        # readout
        self.slot_count = [0] * 4
        self.load_done = False
        self.read_credit = 0
        self.read_pipe = deque()
        self.word_queue = deque()
        self.byte_index = 0
        self.out_count = [0] * 4
        self.beats_reserved = 0
        self.beat_line = deque()
        self.cycle = 0

    def candidate(self):
        if self.beat >= len(self.mix.beats):
            return None
        path, size = self.mix.beats[self.beat]
        length, check_bytes = self.settings[path]
        position = self.position[path]
        data_bytes = length - check_bytes
        is_last = position == length - 1
        is_data = position < data_bytes
        pack = self.pack[path]
        word_end = is_data and (pack == 3 or position == data_bytes - 1)
        if self.buffer.name == "shared" and self.buffer.fresh_block:
            block_start = word_end and (self.data_count[path] >> 2) % self.buffer.block_words == 0
        elif self.buffer.name == "shared":
            block_start = word_end and self.path_words[path] % self.buffer.block_words == 0
        else:
            block_start = word_end
        return path, size, position, is_last, is_data, word_end, block_start

    def step(self):
        buffer = self.buffer
        cycle = self.cycle

        # syndrome queue
        in_ready = len(self.syndrome_queue) != SYNDROME_QUEUE
        stage_stall = self.stage_byte is not None and not in_ready
        stage_fire = self.stage_byte if self.stage_byte is not None and in_ready else None

        # byte_feed
        send = None
        item = self.candidate()
        if item is not None and not stage_stall:
            path, size, position, is_last, is_data, word_end, block_start = item
            room = not word_end or buffer.room(path, block_start)
            slot = not is_last or self.open_codewords != RESULT_SLOTS
            if room and slot:
                send = item

        # cw_buf write side
        arriving = None
        end = None
        if stage_fire is not None:
            arriving = stage_fire["word"]
            end = stage_fire["end"]
        write_actions = buffer.evaluate_write(arriving)

        # array and check stage
        take = self.array_done is not None and (self.check_left is None or self.check_left == 0)
        finish = self.check_left == 0
        start_ready = self.array_left == 0 and (self.array_done is None or take)
        start = self.syndrome_queue[0] if self.syndrome_queue and start_ready else None

        # read grant
        grant = None
        frees = []
        pick = buffer.pick()
        if pick is not None and self.read_credit != READ_QUEUE:
            grant, frees = buffer.grant(pick)

        # readout stepper
        step_taken = False
        word_done = False
        load = False
        held = self.hold_output and (self.hold_until is None or cycle < self.hold_until)
        beat_pop = bool(self.beat_line) and self.beat_line[0] <= cycle and not held
        if self.word_queue:
            word = self.word_queue[0]
            need_load = self.byte_index == 0 and word.first
            beat_end = self.out_count[word.path] == 3
            beat_ok = not beat_end or self.beats_reserved != BEAT_SLOTS
            if beat_ok and (not need_load or self.slot_count[word.path] != 0):
                step_taken = True
                load = need_load
                self.byte_index += 1
                if self.byte_index == word.size:
                    word_done = True

        # commit: byte_feed
        if send is not None:
            path, size, position, is_last, is_data, word_end, block_start = send
            length, check_bytes = self.settings[path]
            new_word = None
            if word_end:
                first = self.data_count[path] < 4
                new_word = Word(path, self.pack[path] + 1, first, block_start)
                buffer.sent(path, block_start)
                self.path_words[path] += 1
            new_end = None
            if is_last:
                words = -(-(length - check_bytes) // 4)
                new_end = {"path": path, "words": words, "check_bytes": check_bytes}
                self.open_codewords += 1
            self.position[path] = 0 if is_last else position + 1
            self.data_count[path] = 0 if is_last else self.data_count[path] + int(is_data)
            self.pack[path] = 0 if word_end else self.pack[path] + int(is_data)
            self.lane += 1
            if self.lane == size:
                self.lane = 0
                self.beat += 1
                self.pops.append(cycle)
            self.stage_byte = {"word": new_word, "end": new_end}
        elif not stage_stall:
            self.stage_byte = None
        if self.load_done:
            self.open_codewords -= 1
        self.load_done = load

        # commit: engine
        if end is not None:
            self.syndrome_queue.append(end)
        if start is not None:
            self.syndrome_queue.popleft()
        if finish:
            self.result_line.append((cycle + self.extra_latency, self.check_item))
            self.check_left = None
        elif self.check_left is not None:
            self.check_left -= 1
        if take:
            self.check_item = self.array_done
            self.array_done = None
            self.check_left = self.check_item["check_bytes"] // 2
        if self.array_left:
            self.array_left -= 1
            if self.array_left == 0:
                self.array_done = self.array_item
        if start is not None:
            check_bytes = start["check_bytes"]
            cycles = check_bytes * fold(check_bytes)
            if cycles == 0:
                self.array_done = start
            else:
                self.array_left = cycles
                self.array_item = start
        while self.result_line and self.result_line[0][0] == cycle:
            result = self.result_line.popleft()[1]
            buffer.result(result["path"], result["words"])
            self.slot_count[result["path"]] += 1

        # commit: cw_buf
        buffer.commit_write(write_actions)
        if grant is not None:
            buffer.commit_read(pick, frees)
            self.read_pipe.append((cycle + 3, grant))
        self.read_credit += int(grant is not None) - int(word_done)
        if self.read_pipe and self.read_pipe[0][0] == cycle:
            self.word_queue.append(self.read_pipe.popleft()[1])

        # commit: readout
        if beat_pop:
            self.beat_line.popleft()
            self.beats_reserved -= 1
        if step_taken:
            path = self.word_queue[0].path
            if self.out_count[path] == 3:
                self.beats_reserved += 1
                self.beat_line.append(cycle + CORRECTOR_LATENCY)
            self.out_count[path] = (self.out_count[path] + 1) % 4
        if load:
            self.slot_count[self.word_queue[0].path] -= 1
        if word_done:
            self.word_queue.popleft()
            self.byte_index = 0
        self.cycle += 1

    def run(self, limit=200000, patience=5000):
        self.stalled = False
        while self.beat < len(self.mix.beats) and self.cycle < limit:
            self.step()
            if self.cycle - self.pops[-1] > patience:
                self.stalled = True
                break
        return self.rate()

    def rate(self):
        beats = self.mix.beats
        first = len(beats) // 8
        last = first + self.mix.window if self.mix.window else len(beats) * 7 // 8
        if last - DL_DEPTH >= len(self.pops) or first < DL_DEPTH:
            return 0
        size = sum(size for _, size in beats[first:last])
        cycles = self.pops[last - DL_DEPTH] - self.pops[first - DL_DEPTH]
        return size * 1000 // cycles

    def beats_taken(self):
        """Beats sent by the testbench once the feed stops, the 16 of dl_fifo included."""
        return len(self.pops) + DL_DEPTH
