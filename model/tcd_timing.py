# =============================================================================
# tcd_timing.py -- clock edges, FFE hand-off, runs and registers
# =============================================================================

from collections import deque

from tcd_decoder import DECIDED, EDGE_MAX, PAIRS, TAPS

LATENCY = 544
RING_DEPTH = 4
SETTLE = 20
REQUEST_SPACING = 12

QUIET_RESET = 64
QUIET_GAP = 16
QUIET_RESTART = 16
QUIET_BIST = 16

# Core clock from the 2 GHz synthesizer, and the gap window of each divider.
# At 6.5 ns, 16 core periods equal 13 receive periods, so legal low cycles
# come 5 or 6 edges apart and the window shrinks to 4.
SYNTHESIZER_STEP = 500
DIVIDERS = (15, 13)
DIVIDER_RESET = 15
GAP_WINDOWS = {15: 11, 13: 4}

COMMIT_FREE_FIRST = 3
COMMIT_FREE_LAST = 7

BIST_DONE_FIRST = 2560
BIST_DONE_LAST = 3000
OUT_FALL_RX = 6
OUT_SYNC = 4
REJOIN_RX = 8

# Commands and registers
WRITE = 1
READ = 2

ID = 0x000
CONTROL = 0x001
WINDOW = 0x002
STATUS = 0x003
ERRORS = 0x004
BIST = 0x005
REVISION = 0x006
LATENCY_REGISTER = 0x007
CLOCK = 0x008
TAP = 0x010

ID_VALUE = (0x7C0 << 4) | TAPS
REVISION_BASE = 5
REVISION_METAL = 0
REVISION_VALUE = (REVISION_BASE << 8) | REVISION_METAL
LATENCY_VALUE = LATENCY
WINDOW_RESET = (EDGE_MAX << 8) | EDGE_MAX

ERROR_GAP = 1
ERROR_TAG = 2
ERROR_OVERRUN = 4
ERROR_CMD = 8

# Reorder macros by their fail bits, the read ahead of the output edge in
# rx_clk cycles and the distance that a fault change keeps from a read
REORDER_MACROS = (12, 13)
READ_LEAD = 3
FAULT_MARGIN = 4
TAG_SYNC = 4

# Forward pass of a block of length L in core cycles, and the distance from
# it that a block start keeps to be judged accepted or refused
FORWARD_FILL = 5
FORWARD_MARGIN = 4

# Last decision of a block after its win_first, in core cycles. Traceback
# starts where W = T = 16 puts it, whatever the run's W and T.
DECISIONS_DONE = 560

DONE = 0
UNKNOWN_COMMAND = 1
NO_REGISTER = 2
OUT_OF_RANGE = 3
READ_ONLY = 4


class TimingError(Exception):
    pass


def core_period(divider):
    return divider * SYNTHESIZER_STEP


def gap_window(divider):
    if divider not in GAP_WINDOWS:
        raise TimingError("divider %d is not one that CLOCK accepts" % divider)
    return GAP_WINDOWS[divider]


class Clocks:
    def __init__(self, core_period, rx_period, rx_first):
        self.core_period = core_period
        self.rx_period = rx_period
        self.rx_first = rx_first

    def core_time(self, edge):
        return edge * self.core_period

    def rx_time(self, edge):
        return self.rx_first + edge * self.rx_period

    def core_edge_after(self, time):
        return time // self.core_period + 1

    def rx_edge_after(self, time):
        if time < self.rx_first:
            return 0
        return (time - self.rx_first) // self.rx_period + 1


def hand_off(clocks, edges, sources, drops, first_source=0):
    # Entry k of the result is the source sample transferred at core edge k,
    # or None where ffe_valid is low. The ring is filled in order of taken
    # samples, so a dropped sample leaves no stale entry behind. The FFE
    # takes nothing before the first source sample.
    transfers = [None] * (edges + 1)
    ring = deque()
    flag = first = second = third = 0
    loaded = None
    source = first_source

    for edge in range(1, edges + 1):
        time = clocks.core_time(edge)
        while source < sources and clocks.rx_time(source) < time:
            if source not in drops:
                ring.append(source)
                flag ^= 1
                if len(ring) > RING_DEPTH:
                    raise TimingError("FFE ring overflow at sample %d" % source)
            source += 1

        transfers[edge] = loaded
        if second != third:
            if not ring:
                raise TimingError("FFE ring empty at core edge %d" % edge)
            loaded = ring.popleft()
        else:
            loaded = None
        third, second, first = second, first, flag
    return transfers


class Request:
    # Word 0 is sampled at the request's edge and word 1 after the pause,
    # which is the transfer edge c. The request takes effect at c + 1.
    def __init__(self, edge, command, address, data, pause=0):
        self.edge = edge
        self.command = command
        self.address = address
        self.data = data & 0xFFFF
        self.pause = pause
        self.response = None

    @property
    def words(self):
        return ((self.command << 12) | self.address, self.data)

    @property
    def transfer(self):
        return self.edge + 1 + self.pause

    @property
    def effect(self):
        return self.edge + 2


class Run:
    def __init__(self, number, start, warmup, tail, divider):
        self.number = number
        self.start = start
        self.warmup = warmup
        self.tail = tail
        self.divider = divider
        self.sources = []
        self.edges = []
        self.end = None
        self.end_time = None
        self.cause = None
        self.measured = False
        self.refused = set()
        self.forward_end = [None] * 4

    @property
    def length(self):
        return self.warmup + 96 + self.tail

    def block_count(self):
        return max(0, (len(self.sources) - self.length) // 96 + 1)


class Timeline:
    def __init__(self, clocks, edges, sources, core_resets=(), rx_resets=(), requests=(),
                 bists=(), pressures=(), drops=(), faults=(), first_source=0):
        self.clocks = clocks
        self.edges = edges
        self.sources = sources
        self.first_source = first_source
        self.core_resets = sorted(core_resets)
        self.rx_resets = sorted(rx_resets)
        self.requests = sorted(requests, key=lambda request: request.edge)
        self.bists = sorted(bists)
        self.pressures = sorted(pressures)
        self.drops = set(drops)
        self.faults = sorted(faults)

        self.transfers = hand_off(clocks, edges, sources, self.drops, first_source)
        self.simulate(())

        # A stuck tag bit ends a run's output, which raises an error and so
        # takes a second pass
        errors = self.reorder_reads()
        if errors:
            self.simulate(errors)
            self.reorder_reads()

    # Edges held by each asynchronous core reset
    def reset_edges(self):
        spans = []
        for assert_time, length in self.core_resets:
            first = self.clocks.core_edge_after(assert_time)
            release = self.clocks.core_edge_after(assert_time + length)
            spans.append((first, release, assert_time))
        return spans

    def simulate(self, tag_errors):
        self.runs = []
        self.tap_history = [(0, zero_taps())]
        self.commits = []
        self.window_writes = []
        self.error_changes = []
        self.pending_reads = []
        self.reset_spans = self.reset_edges()
        requests = {request.effect: request for request in self.requests}
        # mbist_en is high as sampled at edges e to e + hold - 1
        bist_high = {}
        bist_fall = {}
        for edge, hold in self.bists:
            for index in range(edge, edge + hold):
                bist_high[index] = edge
            bist_fall[edge + hold] = edge

        window = WINDOW_RESET
        clock = DIVIDER_RESET
        shadow = zero_taps()
        errors = 0
        start = None
        run = None
        # Gap window of the last low cycle, in a run or out of one, as its
        # last open edge
        window_end = None

        for edge in range(1, self.edges + 1):
            ended = None
            in_reset = None
            for first, release, assert_time in self.reset_spans:
                if first <= edge < release:
                    in_reset = (first, assert_time)
                if edge == release:
                    start = edge + QUIET_RESET

            # Core reset
            if in_reset is not None:
                first, assert_time = in_reset
                if run is not None:
                    self.end_run(run, first, assert_time, "reset")
                    run = None
                # The reset clears ERRORS exactly, so a read after it needs
                # no distance from the reset
                if edge == first:
                    self.tap_history.append((edge, zero_taps()))
                window = WINDOW_RESET
                clock = DIVIDER_RESET
                shadow = zero_taps()
                errors = 0
                start = None
                window_end = None
                if edge in requests:
                    raise TimingError("request at edge %d meets a core reset" % requests[edge].edge)
                continue

            # BIST ends a run, and its fall is one more quiet period to
            # wait for, after the latest of them
            if edge in bist_high:
                if run is not None:
                    self.end_run(run, edge, self.clocks.core_time(edge), "bist")
                    ended = run
                    run = None
            if edge in bist_fall:
                start = max(start or 0, edge + QUIET_BIST)

            # Request taking effect
            if edge in requests:
                request = requests[edge]
                code, data, action = self.register_access(request, window, clock, shadow, errors)
                request.response = [(code << 12) | request.address, data]
                if code != DONE:
                    errors |= ERROR_CMD
                    self.error_changes.append(edge)
                elif action == "window":
                    window = request.data & 0x1F1F
                    self.window_writes.append(edge)
                elif action == "clock":
                    clock = request.data & 0xF
                    self.window_writes.append(edge)
                elif action == "tap":
                    index = request.address - TAP
                    for half in range(2):
                        tap = 2 * index + half
                        value = (request.data >> (8 * half)) & 0xFF
                        shadow[tap // TAPS][tap % TAPS] = value - 256 if value & 0x80 else value
                elif action == "errors":
                    if errors & request.data:
                        self.error_changes.append(edge)
                    errors &= ~request.data & 0xF
                elif action == "control":
                    if request.data & 2:
                        commit = request.transfer
                        self.commits.append(commit)
                        self.tap_history.append((commit + COMMIT_FREE_FIRST,
                                                 [list(pair) for pair in shadow]))
                    if request.data & 1:
                        if run is None:
                            raise TimingError("restart at edge %d finds no run" % request.edge)
                        self.end_run(run, edge, self.clocks.core_time(edge), "restart")
                        ended = run
                        run = None
                        start = request.transfer + QUIET_RESTART

            if edge in tag_errors:
                errors |= ERROR_TAG
                self.error_changes.append(edge)

            # Sample transfer and gap detection. A low cycle takes the window
            # of the run that holds its edge, including one that a restart or
            # BIST ends at that edge, and otherwise the window of CLOCK.
            source = self.transfers[edge]
            if source is None:
                holder = run or ended
                divider = holder.divider if holder is not None else clock
                if run is not None:
                    if window_end is not None and edge <= window_end:
                        self.end_run(run, edge, self.clocks.core_time(edge), "gap")
                        run = None
                        errors |= ERROR_GAP
                        self.error_changes.append(edge)
                        start = edge + QUIET_GAP
                    else:
                        run.measured = True
                window_end = edge + gap_window(divider)
            elif run is not None:
                run.sources.append(source)
                run.edges.append(edge)
                if self.block_refused(run, edge):
                    errors |= ERROR_OVERRUN
                    self.error_changes.append(edge)
            elif start is not None and edge >= start and edge not in bist_high \
                    and (window_end is None or edge > window_end):
                run = Run(len(self.runs), edge, window & 0x1F, (window >> 8) & 0x1F, clock)
                run.sources.append(source)
                run.edges.append(edge)
                self.block_refused(run, edge)
                self.runs.append(run)
                start = None

    def block_refused(self, run, edge):
        # A block that reaches its engine before the engine's forward pass
        # has ended is dropped whole and reported as an overrun
        index = len(run.sources) - 1
        if index % 96 != 0:
            return False
        block = index // 96
        engine = block % 4
        end = run.forward_end[engine]
        if end is not None and edge < end - FORWARD_MARGIN:
            run.refused.add(block)
            return True
        if end is not None and edge < end + FORWARD_MARGIN:
            raise TimingError("block %d of run %d starts at edge %d, %d edges from the end of "
                              "its engine's forward pass" % (block, run.number, edge, edge - end))
        run.forward_end[engine] = edge + 3 * run.length + FORWARD_FILL
        return False

    # Reorder words against memory faults
    def reorder_reads(self):
        # Every word that the read side takes, in output order, against the
        # fault in force when it is read. A wrong tag ends the run's output
        # until an rx reset lets it rejoin at a block start, and a wrong
        # decision bit is given as read. Gives the edges of the tag errors.
        self.hidden = set()
        self.corrupt = {}
        self.stops = []
        errors = []
        if not any(mask >> macro & 1 for _, mask, _ in self.faults for macro in REORDER_MACROS):
            return errors
        releases = sorted(self.clocks.rx_edge_after(time + length)
                          for time, length in self.rx_resets)

        for run in self.runs:
            if self.output_start(run) is None:
                continue
            end_time = run.end_time if run.end_time is not None else float("inf")
            stopped = None
            for position in range(run.warmup, 96 * (run.block_count() - 1) + run.warmup + DECIDED):
                block, index = divmod(position - run.warmup, 96)
                source = run.sources[position]
                edge = source + LATENCY
                if self.clocks.rx_time(edge) >= end_time:
                    break

                if stopped is not None:
                    release = next((item for item in releases if item > stopped), None)
                    if index == 0 and release is not None and edge >= release + REJOIN_RX - 2:
                        if edge < release + REJOIN_RX + 2:
                            raise TimingError("rejoin at rx edge %d is too near the rx reset at %d"
                                              % (edge, release))
                        self.stops[-1][1] = self.clocks.rx_time(edge)
                        stopped = None
                    else:
                        self.hidden.add(source)
                        continue

                time = self.clocks.rx_time(edge - READ_LEAD)
                address = 128 * ((block // 2) % 2) + index
                fault = self.fault_at(time, REORDER_MACROS[block % 2], address)
                if fault is None:
                    continue
                word = fault
                bit = (word & 0xFF) % 16
                value = (word >> 16) & 1
                if bit < 12:
                    self.corrupt[source] = (bit, value)
                    continue
                tag = ((run.number & 1) << 3) | (block % 8)
                if (tag >> (bit - 12)) & 1 != value:
                    stopped = edge
                    self.hidden.add(source)
                    self.stops.append([self.clocks.rx_time(edge), end_time])
                    errors.append(self.clocks.core_edge_after(self.clocks.rx_time(edge - 1))
                                  + TAG_SYNC)
        return errors

    def fault_at(self, time, macro, address):
        # The fault word in force on this macro's address at a read, if any.
        # The bench changes the fault at the falling edge before the event's
        # core edge, which must keep clear of such a read.
        active = None
        before = None
        for edge, mask, word in self.faults:
            change = self.clocks.core_time(edge) - self.clocks.core_period // 2
            hits = word if mask >> macro & 1 and (word >> 8) & 0xFF == address else None
            near = abs(time - change) < FAULT_MARGIN * self.clocks.rx_period
            if near and (hits is not None or before is not None):
                raise TimingError("reorder read at %d ps meets the fault of edge %d"
                                  % (time, edge))
            if change <= time:
                active = hits
            before = hits
        return active

    def end_run(self, run, edge, time, cause):
        run.end = edge
        run.end_time = time
        run.cause = cause

    def register_access(self, request, window, clock, shadow, errors):
        address = request.address
        if request.command not in (WRITE, READ):
            return UNKNOWN_COMMAND, 0, None
        write = request.command == WRITE
        tap_last = TAP + (PAIRS * TAPS) // 2 - 1

        if address == ID:
            return (READ_ONLY, 0, None) if write else (DONE, ID_VALUE, None)
        if address == CONTROL:
            return (DONE, 0, "control") if write else (DONE, 0, None)
        if address == WINDOW:
            if not write:
                return DONE, window, None
            if request.data & 0x1F > EDGE_MAX or (request.data >> 8) & 0x1F > EDGE_MAX:
                return OUT_OF_RANGE, 0, None
            return DONE, 0, "window"
        if address == STATUS:
            if write:
                return READ_ONLY, 0, None
            self.pending_reads.append(request)
            return DONE, None, None
        if address == ERRORS:
            if write:
                return DONE, 0, "errors"
            self.pending_reads.append(request)
            return DONE, errors, None
        if address == BIST:
            if write:
                return READ_ONLY, 0, None
            self.pending_reads.append(request)
            return DONE, None, None
        if address == REVISION:
            return (READ_ONLY, 0, None) if write else (DONE, REVISION_VALUE, None)
        if address == LATENCY_REGISTER:
            return (READ_ONLY, 0, None) if write else (DONE, LATENCY_VALUE, None)
        if address == CLOCK:
            if not write:
                return DONE, clock, None
            if request.data & 0xF not in DIVIDERS:
                return OUT_OF_RANGE, 0, None
            return DONE, 0, "clock"
        if TAP <= address <= tap_last:
            if write:
                return DONE, 0, "tap"
            index = address - TAP
            value = 0
            for half in range(2):
                tap = 2 * index + half
                value |= (shadow[tap // TAPS][tap % TAPS] & 0xFF) << (8 * half)
            return DONE, value, None
        return NO_REGISTER, 0, None

    # Block taps and the commit rule
    def block_taps(self, run, block):
        edge = run.edges[96 * block]
        for commit in self.commits:
            if commit + COMMIT_FREE_FIRST <= edge <= commit + COMMIT_FREE_LAST:
                raise TimingError("block %d of run %d starts at edge %d, inside the free "
                                  "edges of the commit at %d" % (block, run.number, edge, commit))
        chosen = None
        for first, taps in self.tap_history:
            if first <= edge:
                chosen = taps
        return chosen

    # Read values that depend on the whole timeline
    def finish_reads(self):
        for request in self.pending_reads:
            edge = request.effect
            if request.address == ERRORS:
                for change in self.error_changes:
                    if abs(edge - change) < SETTLE:
                        raise TimingError("ERRORS read at edge %d is %d edges from a change"
                                          % (request.edge, edge - change))
            elif request.address == STATUS:
                request.response[1] = self.status(edge)
            elif request.address == BIST:
                request.response[1] = self.bist_register(edge)

    def status(self, edge):
        time = self.clocks.core_time(edge)
        margin = SETTLE * self.clocks.core_period
        value = 0

        for first, release, _ in self.reset_spans:
            if first - SETTLE < edge < release + SETTLE:
                raise TimingError("STATUS read at edge %d is near a core reset" % edge)

        for run in self.runs:
            end = run.end if run.end is not None else self.edges + 1
            if abs(edge - run.start) < SETTLE or abs(edge - end) < SETTLE:
                raise TimingError("STATUS read at edge %d is near a run edge" % edge)
            if run.start <= edge < end:
                value |= 1

            out = self.output_start(run)
            if out is None:
                continue
            out_end = (run.end_time if run.end_time is not None else float("inf"))
            settle = margin + OUT_SYNC * self.clocks.core_period
            if abs(time - out) < settle:
                raise TimingError("STATUS read at edge %d is near an output start" % edge)
            if out_end - margin <= time < out_end + OUT_FALL_RX * self.clocks.rx_period + settle:
                raise TimingError("STATUS read at edge %d is near an output end" % edge)
            for stop, resume in self.stops:
                if stop - settle <= time < resume + settle:
                    raise TimingError("STATUS read at edge %d is near a stopped output" % edge)
            if out <= time < out_end:
                for assert_time, length in self.rx_resets:
                    rejoin = (assert_time + length
                              + (REJOIN_RX + 96) * self.clocks.rx_period)
                    if assert_time - settle <= time < rejoin + settle:
                        raise TimingError("STATUS read at edge %d is near an rx reset" % edge)
                value |= 2

        for rise, hold, mask, complete in self.bist_tests():
            fall = rise + hold
            done = rise + BIST_DONE_LAST + SETTLE
            busy_end = min(fall, rise + BIST_DONE_FIRST)
            if rise + SETTLE <= edge < busy_end - SETTLE:
                value |= 4
            elif complete and done <= edge < fall - SETTLE:
                value |= 8 | (16 if mask else 0)
            elif rise - SETTLE < edge < fall + SETTLE:
                raise TimingError("STATUS read at edge %d is near a BIST change" % edge)
        return value

    def bist_tests(self):
        # Each test as (rise, hold, fail mask, complete). A test is complete
        # when mbist_en stays high past its last possible done edge, and
        # abandoned when it falls before the first; the faults in force
        # must not change while the march runs.
        tests = []
        for rise, hold in self.bists:
            if hold >= BIST_DONE_LAST + 2 * SETTLE:
                complete = True
            elif hold <= BIST_DONE_FIRST - SETTLE:
                complete = False
            else:
                raise TimingError("BIST at edge %d falls when the test may end" % rise)
            mask = 0
            for edge, fault_mask, _ in self.faults:
                if edge <= rise - SETTLE:
                    mask = fault_mask
                elif edge < rise + min(hold, BIST_DONE_LAST) + SETTLE:
                    raise TimingError("memory fault at edge %d meets the BIST at edge %d"
                                      % (edge, rise))
            tests.append((rise, hold, mask if complete else 0, complete))
        return tests

    def bist_register(self, edge):
        # A test clears the register as it starts. The done bit is not read
        # after mbist_en falls, where it may or may not be held.
        tests = []
        for test in self.bist_tests():
            rise = test[0]
            cleared = any(rise < first <= edge for first, _, _ in self.reset_spans)
            if rise - SETTLE < edge and not cleared:
                tests.append(test)
        if not tests:
            return 0
        rise, hold, mask, complete = tests[-1]
        before = len(tests) == 1 or not tests[-2][3]
        if (before or rise + SETTLE <= edge) and edge < rise + BIST_DONE_FIRST - SETTLE:
            return 0
        if not complete and rise + hold + SETTLE <= edge:
            return 0
        if complete and rise + BIST_DONE_LAST + SETTLE <= edge < rise + hold - SETTLE:
            return 0x8000 | mask
        raise TimingError("BIST read at edge %d has no settled value" % edge)

    def output_start(self, run):
        # The output needs the time base, which the run's first low cycle
        # measures
        if len(run.sources) <= run.warmup or not run.measured:
            return None
        time = self.clocks.rx_time(run.sources[run.warmup] + LATENCY)
        if run.end_time is not None and time >= run.end_time:
            return None
        return time

    # Link spacing, window writes and reset placement
    def check_placement(self):
        previous = None
        for request in self.requests:
            if previous is not None:
                earliest = previous.edge + previous.pause + REQUEST_SPACING
                for edge, cycles in self.pressures:
                    if edge <= previous.transfer + 6 and edge + cycles > previous.transfer:
                        earliest = max(earliest, edge + cycles + REQUEST_SPACING)
                if request.edge < earliest:
                    raise TimingError("request at edge %d follows too closely" % request.edge)
            for first, release, _ in self.reset_spans:
                if first - REQUEST_SPACING <= request.edge < release + 3:
                    raise TimingError("request at edge %d meets a core reset" % request.edge)
            previous = request

        for write in self.window_writes:
            for run in self.runs:
                if abs(run.start - write) < 4:
                    raise TimingError("WINDOW or CLOCK write at edge %d meets a run start" % write)

        limit = self.clocks.core_period // 10
        for assert_time, length in self.core_resets + self.rx_resets:
            for time in (assert_time, assert_time + length):
                if time == 0:
                    continue
                core = time % self.clocks.core_period
                rx = (time - self.clocks.rx_first) % self.clocks.rx_period
                if min(core, self.clocks.core_period - core) < limit or \
                        min(rx, self.clocks.rx_period - rx) < limit:
                    raise TimingError("reset edge at %d ps is close to a clock edge" % time)


def zero_taps():
    return [[0] * TAPS for _ in range(PAIRS)]
