"""Reference model of Sheridan-ACL at its ports."""

from dataclasses import dataclass, field

from acl_compile import LEVELS, RULE_BANK, chunk, decode_edge, decode_rule

GROUPS = 8
LATENCY = 48
SLICE_LATENCY = 40
BUDGET_RESET = 38
BUDGET_MIN = 2
BUDGET_IDLE_EDGES = 41

# certain timeout: one bank cannot read this many words before any collect edge
CERTAIN_READS = 40

# expectation flags, as the testbenches read them
MUST_TIMEOUT = 1 << 29
MAY_TIMEOUT = 1 << 30


@dataclass(frozen=True)
class Result:
    hit: int = 0
    priority: int = 0
    action: int = 0
    timeout: int = 0

    def code(self):
        if self.timeout:
            return MUST_TIMEOUT
        return self.hit << 28 | self.priority << 16 | self.action


# The top gives a timeout action 0xFFFF from release 1.3.1 on. A slice's own
# result keeps action 0, and only merge() makes a timeout.
TIMEOUT_ACTION = 0xFFFF

MISS = Result()
TIMEOUT = Result(action=TIMEOUT_ACTION, timeout=1)


def best_of_rules(rules, key):
    """Best rule of one group by brute force, or None."""
    best = None
    for rule in rules:
        if rule.priority and rule.matches(key):
            if best is None or rule.priority > best.priority:
                best = rule
    return best


def merge(group_results):
    """Priority merge over groups: higher priority wins, a tie goes to the lower group."""
    if any(result.timeout for result in group_results):
        return TIMEOUT
    best = MISS
    for result in group_results:
        if result.hit and result.priority > best.priority:
            best = result
    return best


def best_match(groups, key):
    results = []
    for rules in groups:
        rule = best_of_rules(rules, key)
        results.append(Result(1, rule.priority, rule.action) if rule else MISS)
    return merge(results)


@dataclass
class Walk:
    result: Result
    reads: list = field(default_factory=lambda: [0] * (LEVELS + 1))
    least_reads: list = field(default_factory=lambda: [0] * (LEVELS + 1))

    def within_limit(self):
        return max(self.reads) <= 2

    def certain_timeout(self):
        return max(self.least_reads) >= CERTAIN_READS


def _visit(tables, key, level, addr, count, best, reads):
    """One node visit in word order; returns the best priority and action found."""
    best_priority, best_action = best
    for offset in range(count):
        if reads is not None:
            reads[level] += 1
        word = tables.word(level, (addr + offset) & 0xFF)
        if level == RULE_BANK:
            rule = decode_rule(word)
            if not rule["valid"] or rule["priority"] <= best_priority:
                break
            best_priority, best_action = rule["priority"], rule["action"]
            continue
        edge = decode_edge(word)
        if not edge["valid"] or edge["bound"] <= best_priority:
            break
        if (chunk(key, level) ^ edge["value"]) & edge["mask"]:
            continue
        best_priority, best_action = _visit(tables, key, level + 1, edge["child_addr"],
                                            edge["child_count"] + 1,
                                            (best_priority, best_action), reads)
    return best_priority, best_action


def _count(tables, key, level, addr, count, floor, reads):
    """Words read when the best found on other paths stays at floor for the whole search.

    A rule list is read in order, so within it the best rises from its own
    earlier rules whatever the other paths do.
    """
    best = floor
    for offset in range(count):
        reads[level] += 1
        word = tables.word(level, (addr + offset) & 0xFF)
        if level == RULE_BANK:
            rule = decode_rule(word)
            if not rule["valid"] or rule["priority"] <= best:
                break
            best = rule["priority"]
            continue
        edge = decode_edge(word)
        if not edge["valid"] or edge["bound"] <= floor:
            break
        if (chunk(key, level) ^ edge["value"]) & edge["mask"]:
            continue
        _count(tables, key, level + 1, edge["child_addr"], edge["child_count"] + 1, floor, reads)


def walk(tables, key):
    """Search one group's tables as the visit rule states."""
    if tables.root_count == 0:
        return Walk(MISS)
    priority, action = _visit(tables, key, 0, 0, tables.root_count, (0, 0), None)
    result = Result(1, priority, action) if priority else MISS
    found = Walk(result)
    # most words: no other path raises the best; least: it sits just below the final best
    _count(tables, key, 0, 0, tables.root_count, 0, found.reads)
    _count(tables, key, 0, 0, tables.root_count, max(priority - 1, 0), found.least_reads)
    return found


def expect(slices, key, strict=False):
    """Expected code of one searched key over all groups.

    A key within the two-edge limit in every group must be answered exactly. With
    strict set, a key outside it is still expected exactly (isolated directed keys).
    """
    walks = [walk(tables, key) for tables in slices]
    if any(found.certain_timeout() for found in walks):
        return MUST_TIMEOUT
    code = merge([found.result for found in walks]).code()
    if strict or all(found.within_limit() for found in walks):
        return code
    return code | MAY_TIMEOUT


def allowed(code, result):
    """Whether an observed Result meets an expectation code."""
    if code & MUST_TIMEOUT:
        return result == TIMEOUT
    if result == TIMEOUT:
        return bool(code & MAY_TIMEOUT)
    return result.code() == code & ~MAY_TIMEOUT


class TopModel:
    """Port-level schedule: key spacing, withheld keys, budgets and resets.

    Keys and writes are given by clk edge. A write is given by its edge w on the clk side.
    """

    def __init__(self):
        self.last_searched_edge = None
        self.last_accepted_edge = None
        self.write_edges = []
        self.withheld = set()
        self.budget = [BUDGET_RESET] * GROUPS
        self.pending = [None] * GROUPS
        self.idle_edges = [0] * GROUPS

    def reset(self):
        self.__init__()

    def searched(self, edge):
        """Spacing rule for a key accepted at edge; call in edge order."""
        searched = not (self.last_accepted_edge == edge - 1 and self.last_searched_edge == edge - 1)
        self.last_accepted_edge = edge
        if searched:
            self.last_searched_edge = edge
        return searched

    def withheld_key(self, write_edge, key_edges):
        """The key withheld for a write sent at write_edge, or None."""
        for edge in (write_edge, write_edge + 1):
            if edge in key_edges:
                return edge
        return None

    @staticmethod
    def clamp_budget(value):
        return min(max(value & 0x3F, BUDGET_MIN), BUDGET_RESET)

    def schedule(self, key_edges, write_edges=()):
        """Per key edge: 'searched', 'spaced' (not searched) or 'withheld'."""
        status = {}
        for edge in sorted(key_edges):
            status[edge] = "searched" if self.searched(edge) else "spaced"
        for write_edge in write_edges:
            edge = self.withheld_key(write_edge, status)
            if edge is not None:
                status[edge] = "withheld"
        return status


def budget_in_force(key_slice_edges, writes, edge):
    """Budget of one slice at slice edge, from (slice edge, value) budget writes.

    A written value is pending until 41 consecutive slice edges without a key.
    """
    budget = BUDGET_RESET
    pending = None
    idle = 0
    keys = set(key_slice_edges)
    written = dict(writes)
    for now in range(0, edge + 1):
        if now in keys:
            idle = 0
        else:
            idle += 1
        if now in written:
            pending = TopModel.clamp_budget(written[now])
        if pending is not None and idle >= BUDGET_IDLE_EDGES:
            budget = pending
            pending = None
    return budget
