"""Reference model of one donghae-seq site: program execution, compare unit and fail log."""

NEXT = 0
SETC = 1
LOOP = 2
MATCH = 3
HALT = 4

VECTORS = 4096
STACK_DEPTH = 4
MAX_BODY_LINES = 96
LOG_ENTRIES = 8

SETUP_PIN = 14
LOCK_PINS = (16, 17, 18, 19)
NEVER = 0xFFFFFFFF


class ProgramError(Exception):
    pass


def code_of(word):
    return word & ((1 << 48) - 1)


def field_of(word):
    return (word >> 48) & 0xFFFF


def compare_mask(code):
    return sum(((code >> (2 * n + 1)) & 1) << n for n in range(24))


def levels(code):
    return sum(((code >> (2 * n)) & 1) << n for n in range(24))


class Device:
    """Device behind one site's formatter.

    A vector that drives the setup pin high reprograms the device clock, so the lock
    counters clear and the next step's thresholds apply. A poll on lock channel c fails
    until the device has seen thresholds[c][step] polls since the last setup vector.
    Injected fails are keyed by the vector's index in the run.
    """

    def __init__(self, thresholds=None, injections=None):
        self.thresholds = thresholds or [[0] * 8 for _ in range(4)]
        self.injections = dict(injections or {})
        self.start()

    def start(self):
        self.setups = 0
        self.polls = [0, 0, 0, 0]

    def respond(self, code, index):
        if (levels(code) >> SETUP_PIN) & 1:
            self.setups += 1
            self.polls = [0, 0, 0, 0]
        step = min(max(self.setups - 1, 0), 7)
        mask = compare_mask(code)
        fails = 0
        for channel, pin in enumerate(LOCK_PINS):
            if (mask >> pin) & 1:
                self.polls[channel] += 1
                if self.polls[channel] < self.thresholds[channel][step]:
                    fails |= 1 << pin
        fails |= self.injections.get(index, 0)
        return fails & mask


class Level:
    def __init__(self, top, end, count, match):
        self.top = top
        self.end = end
        self.count = count
        self.match = match
        self.passes = 0
        self.answer = None


class Run:
    def __init__(self):
        self.stream = []
        self.match_vector = []
        self.codes = []
        self.fails = []
        self.log = []
        self.fail_count = 0
        self.exits = []
        self.halted = False
        self.match_timeout = False
        self.stack_error = False

    @property
    def lines(self):
        return len({address >> 2 for address in self.stream})

    @property
    def status(self):
        bits = 0
        bits |= int(self.halted) << 2
        bits |= int(self.match_timeout) << 3
        bits |= int(self.stack_error) << 4
        bits |= int(self.fail_count >= LOG_ENTRIES) << 5
        return bits


def innermost_ends(level, address, steps):
    """Whether a counted level ends on its last pass within the next steps issues from address."""
    for _ in range(steps):
        if address == level.end:
            return level.passes + 1 >= max(level.count, 1)
        address += 1
    return False


def run_site(vector_at, start, round_trip, device, limit=200000, held=()):
    """Play one run from start. vector_at(address) gives the 64-bit vector word.

    A LOOP or MATCH takes its level on the edge that decodes it, which issues the vector two places later in the
    stream. held lists stream indices whose issue a cache miss holds past that edge.
    """
    if not 2 <= round_trip <= 31:
        raise ProgramError("round trip %d out of range" % round_trip)
    device.start()
    run = Run()
    stack = []
    count = 0
    address = start
    previous_op = None
    pending = None
    returned = []

    while True:
        if address >= VECTORS:
            raise ProgramError("program runs past vector 4095")
        if len(run.stream) >= limit:
            raise ProgramError("run longer than %d vectors" % limit)

        word = vector_at(address)
        code = code_of(word)
        op = field_of(word) >> 12
        operand = field_of(word) & 0xFFF
        index = len(run.stream)
        level = stack[-1] if stack else None
        in_match = level is not None and level.match

        run.stream.append(address)
        run.codes.append(code)
        run.match_vector.append(in_match)

        # compare
        fails = device.respond(code, index)
        mask = compare_mask(code)
        returned.append(fails)
        if in_match:
            if level.answer is None and mask and not fails:
                level.answer = index
        elif fails:
            run.fail_count += 1
            run.fails.append((index, address, fails))
            if len(run.log) < LOG_ENTRIES:
                run.log.append((address, index, fails))

        # instruction
        if op in (LOOP, MATCH) and previous_op == SETC:
            raise ProgramError("loop at %d follows SETC with no vector between" % address)
        if op in (LOOP, MATCH) and pending is not None:
            raise ProgramError("loop at %d decoded next to a loop that waits for a level" % address)
        previous_op = op
        if op == HALT:
            for later in (address + 1, address + 2):
                if later < VECTORS and field_of(vector_at(later)) >> 12 in (SETC, LOOP, MATCH, HALT):
                    raise ProgramError("control instruction right after HALT at %d" % address)
            run.halted = True
            break
        if op == SETC:
            count = operand
        if op in (LOOP, MATCH):
            if in_match:
                raise ProgramError("loop inside the match loop at %d" % address)
            end = operand
            if end < address + 3:
                raise ProgramError("loop at %d ends at %d, too short" % (address, end))
            if (end >> 2) - ((address + 1) >> 2) + 1 > MAX_BODY_LINES:
                raise ProgramError("loop at %d spans more than 96 lines" % address)

            # The innermost level may end on its last pass before the decode edge, or on that edge, and so leave
            # room for this one. A miss that holds the second or third issue past the edge keeps the level until
            # later.
            steps = 3
            if index + 1 in held:
                steps = 1
            elif index + 2 in held:
                steps = 2
            if level is not None and innermost_ends(level, address, steps):
                pending = (index + steps - 1, address, end, count, op == MATCH)
            else:
                if len(stack) == STACK_DEPTH:
                    run.stack_error = True
                    run.halted = True
                    break
                if level is not None and end >= level.end:
                    raise ProgramError("loop at %d does not end before its outer loop" % address)
                stack.append(Level(address + 1, end, count, op == MATCH))

        # next address
        following = address + 1
        level = stack[-1] if stack else None
        if level is not None and level.match and level.answer is not None:
            exit_index = level.answer + round_trip + 5
            final_end = address == level.end and level.count and level.passes + 1 == level.count
            if final_end:
                raise ProgramError("answer at %d meets the match timeout" % level.answer)
            if index + 1 == exit_index:
                run.exits.append((level.answer, exit_index))
                stack.pop()
                address = level.end + 1
                continue
        if level is not None and address == level.end:
            level.passes += 1
            if level.match:
                if level.count and level.passes == level.count:
                    run.match_timeout = True
                    stack.pop()
                else:
                    following = level.top
            elif level.passes < max(level.count, 1):
                following = level.top
            else:
                stack.pop()
        address = following

        # a level taken on this decode edge, after the level that ended
        if pending is not None and pending[0] == index:
            decode, head, end, pushed_count, match = pending
            pending = None
            if stack and end >= stack[-1].end:
                raise ProgramError("loop at %d does not end before its outer loop" % head)
            entry = Level(head + 1, end, pushed_count, match)
            if match:
                for later in range(decode - 1, decode + 1):
                    run.match_vector[later] = True
                    if returned[later]:
                        run.fail_count -= 1
                        run.fails = [f for f in run.fails if f[0] != later]
                        run.log = [f for f in run.log if f[1] != later]
                    elif entry.answer is None and compare_mask(run.codes[later]):
                        entry.answer = later
            stack.append(entry)

    return run
