# ==========================================================================
# walker.py  Rule walker decision, tables and table ports
# ==========================================================================

from dataclasses import dataclass

from .link import (GO_BACK_N, SEQ_MODULUS, TIMER_SLOTS_DEFAULT, clamp_timeout,
                   clamp_window)

RULE_ENTRIES = 256
CONTEXT_ENTRIES = 128
LINKS = 4
WORD_MASK = (1 << 64) - 1
EVENTS_MODULUS = 1 << 31
COUNT_MODULUS = 16

# Context write-back three cycles after the context read (read, rule read,
# decision, write-back). Any odd offset puts the
# write-back in the other phase of the two-cycle frame.
WRITE_BACK_OFFSET = 3


class TableError(Exception):
    pass


# --------------------------------------------------------------------------
# Table words
# --------------------------------------------------------------------------

def rule_word(mode=GO_BACK_N, timeout=1, window=256, retry_limit=0, next_rule=0):
    return ((mode & 1)
            | (timeout & 0xff) << 8
            | (window & 0x1ff) << 16
            | (retry_limit & 0xf) << 32
            | (next_rule & 0xff) << 40)


@dataclass(frozen=True)
class Rule:
    mode: int
    timeout: int
    window: int
    retry_limit: int
    next_rule: int

    @classmethod
    def decode(cls, word, timer_slots=TIMER_SLOTS_DEFAULT):
        return cls(mode=word & 1,
                   timeout=clamp_timeout((word >> 8) & 0xff, timer_slots),
                   window=clamp_window((word >> 16) & 0x1ff),
                   retry_limit=(word >> 32) & 0xf,
                   next_rule=(word >> 40) & 0xff)


def context_word(rule=0, first_rule=0, count=0, last_valid=0, last_seq=0, events=0):
    return ((rule & 0xff)
            | (first_rule & 0xff) << 8
            | (count & 0xf) << 16
            | (last_valid & 1) << 20
            | (last_seq & 0xfff) << 21
            | (events % EVENTS_MODULUS) << 33)


@dataclass(frozen=True)
class Context:
    rule: int
    first_rule: int
    count: int
    last_valid: int
    last_seq: int
    events: int

    @classmethod
    def decode(cls, word):
        return cls(rule=word & 0xff,
                   first_rule=(word >> 8) & 0xff,
                   count=(word >> 16) & 0xf,
                   last_valid=(word >> 20) & 1,
                   last_seq=(word >> 21) & 0xfff,
                   events=(word >> 33) & (EVENTS_MODULUS - 1))

    def encode(self):
        return context_word(self.rule, self.first_rule, self.count,
                            self.last_valid, self.last_seq, self.events)


def context_index(link, protocol, vc):
    return (link & 3) << 5 | (protocol & 7) << 2 | (vc & 3)


# --------------------------------------------------------------------------
# Decision
# --------------------------------------------------------------------------

@dataclass(frozen=True)
class Response:
    mode: int
    timeout: int
    window: int

    def as_tuple(self):
        return (self.mode, self.timeout, self.window)


@dataclass(frozen=True)
class Decision:
    rule_address: int
    same: bool
    response: Response
    context_word: int
    advanced: bool


def rule_address(word, seq):
    context = Context.decode(word)
    same = bool(context.last_valid) and context.last_seq == seq % SEQ_MODULUS
    return (context.rule if same else context.first_rule), same


# The count is compared before it is cut to its 4-bit field, so a context
# loaded with a count above the retry limit still advances.
def decide(word, rule, seq, timer_slots=TIMER_SLOTS_DEFAULT):
    context = Context.decode(word)
    address, same = rule_address(word, seq)
    decoded = Rule.decode(rule, timer_slots)
    count = context.count + 1 if same else 1

    advanced = decoded.retry_limit != 0 and count >= decoded.retry_limit
    if advanced:
        next_pointer = decoded.next_rule
        next_count = 0
    else:
        next_pointer = address
        next_count = count % COUNT_MODULUS

    written = Context(rule=next_pointer,
                      first_rule=context.first_rule,
                      count=next_count,
                      last_valid=1,
                      last_seq=seq % SEQ_MODULUS,
                      events=(context.events + 1) % EVENTS_MODULUS)
    response = Response(decoded.mode, decoded.timeout, decoded.window)
    return Decision(address, same, response, written.encode(), advanced)


# --------------------------------------------------------------------------
# Walker with its two tables
# --------------------------------------------------------------------------

@dataclass
class InFlight:
    link: int
    event: object
    index: int
    context_word: int
    rule_address: int
    rule_word: int = None
    cancelled: bool = False
    decision: Decision = None


class RuleWalker:

    def __init__(self, timer_slots=TIMER_SLOTS_DEFAULT, on_advance=None):
        self.timer_slots = timer_slots
        self.on_advance = on_advance
        self.rules = [None] * RULE_ENTRIES
        self.contexts = [None] * CONTEXT_ENTRIES
        self.in_flight = []

    # register side
    def write_rule(self, index, word):
        self.rules[index] = word & WORD_MASK

    def read_rule(self, index):
        return self.rules[index]

    # A register write to a context that an event has read wins, so the
    # event's write-back is cancelled and its response goes out unchanged.
    def write_context(self, index, word):
        for flight in self.in_flight:
            if flight.index == index:
                flight.cancelled = True
        self.contexts[index] = word & WORD_MASK

    def read_context(self, index):
        return self.contexts[index]

    # event pipeline
    def context_read(self, link, event):
        word = self.contexts[event.context]
        if word is None:
            raise TableError(f"context {event.context} used before it was loaded")
        address, _ = rule_address(word, event.seq)
        flight = InFlight(link, event, event.context, word, address)
        self.in_flight.append(flight)
        return flight

    def rule_read(self, flight):
        word = self.rules[flight.rule_address]
        if word is None:
            raise TableError(f"rule {flight.rule_address} used before it was loaded")
        flight.rule_word = word

    def write_back(self, flight):
        decision = decide(flight.context_word, flight.rule_word, flight.event.seq,
                          self.timer_slots)
        flight.decision = decision
        if not flight.cancelled:
            self.contexts[flight.index] = decision.context_word
        # A cancelled write-back leaves the rule where the register put it,
        # so it raises no advance interrupt.
        if decision.advanced and not flight.cancelled and self.on_advance is not None:
            self.on_advance(flight.link)
        self.in_flight.remove(flight)
        return decision

    def serve(self, link, event):
        flight = self.context_read(link, event)
        self.rule_read(flight)
        return self.write_back(flight)


# --------------------------------------------------------------------------
# Round-robin arbiter
# --------------------------------------------------------------------------

class Arbiter:

    def __init__(self, links=LINKS):
        self.links = links
        self.last = links - 1

    def grant(self, waiting):
        for offset in range(1, self.links + 1):
            link = (self.last + offset) % self.links
            if link in waiting:
                self.last = link
                return link
        return None


# --------------------------------------------------------------------------
# Table ports cycle by cycle
# --------------------------------------------------------------------------

@dataclass
class RegisterAccess:
    table: str
    index: int
    write: bool
    word: int
    requested: int
    done: int = None
    data: int = None


class WalkerSchedule:

    def __init__(self, walker, links=LINKS, write_back_offset=WRITE_BACK_OFFSET):
        self.walker = walker
        self.arbiter = Arbiter(links)
        self.write_back_offset = write_back_offset
        self.cycle = 0
        self.frame_origin = None
        self.waiting = {}
        self.flights = []
        self.register = None
        self.context_port = {}
        self.rule_port = {}
        self.starts = []
        self.responses = []
        self.accesses = []

    def request_event(self, link, event):
        if link in self.waiting or any(flight.link == link for flight, _ in self.flights):
            raise TableError(f"link {link} already has an event outstanding")
        self.waiting[link] = (event, self.cycle)

    def request_register(self, table, index, write=False, word=0):
        if self.register is not None:
            raise TableError("register port already busy")
        self.register = RegisterAccess(table, index, write, word, self.cycle)
        self.accesses.append(self.register)
        return self.register

    def _book(self, port, cycle, user):
        if cycle in port:
            raise TableError(f"cycle {cycle} booked twice: {port[cycle]} and {user}")
        port[cycle] = user

    def step(self):
        cycle = self.cycle

        # write-backs and rule reads already in the pipe
        for flight, start in list(self.flights):
            if start + 1 == cycle:
                self._book(self.rule_port, cycle, ("event", flight.link))
                self.walker.rule_read(flight)
            if start + self.write_back_offset == cycle:
                self._book(self.context_port, cycle, ("write-back", flight.link))
                decision = self.walker.write_back(flight)
                self.responses.append((cycle, flight.link, decision.response))
                self.flights.remove((flight, start))

        # register access ahead of a new event
        access = self.register
        if access is not None:
            port = self.context_port if access.table == "context" else self.rule_port
            if cycle not in port:
                self._book(port, cycle, ("register", access.table))
                self._register(access)
                access.done = cycle
                self.register = None

        # new event
        if self.waiting and cycle not in self.context_port:
            idle = not self.flights
            if idle or (cycle - self.frame_origin) % 2 == 0:
                link = self.arbiter.grant(self.waiting)
                event, _ = self.waiting.pop(link)
                if idle:
                    self.frame_origin = cycle
                self._book(self.context_port, cycle, ("event", link))
                flight = self.walker.context_read(link, event)
                self.flights.append((flight, cycle))
                self.starts.append((cycle, link))

        self.cycle += 1

    def _register(self, access):
        if access.table == "context":
            if access.write:
                self.walker.write_context(access.index, access.word)
            else:
                access.data = self.walker.read_context(access.index)
        else:
            if access.write:
                self.walker.write_rule(access.index, access.word)
            else:
                access.data = self.walker.read_rule(access.index)

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
