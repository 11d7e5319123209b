"""Rule compiler: turns a rule list into the node and rule words of one group."""

from dataclasses import dataclass

LEVELS = 8
CHUNK_BITS = 16
BANK_WORDS = 256
RULE_BANK = 8
REG_BANK = 15
MAX_PRIORITY = 4095


@dataclass(frozen=True)
class Rule:
    value: int
    mask: int
    priority: int
    action: int

    def matches(self, key):
        return ((key ^ self.value) & self.mask) == 0


def chunk(word, level):
    return (word >> (112 - CHUNK_BITS * level)) & 0xFFFF


def edge_word(value, mask, child_addr, child_count, bound, valid=1):
    return ((value & mask & 0xFFFF)
            | (mask & 0xFFFF) << 16
            | (child_addr & 0xFF) << 32
            | (child_count & 0xFF) << 40
            | (bound & 0xFFF) << 48
            | (valid & 1) << 60)


def rule_word(priority, action, valid=1):
    return (priority & 0xFFF) | (action & 0xFFFF) << 12 | (valid & 1) << 28


def decode_edge(word):
    return {
        "value": word & 0xFFFF,
        "mask": (word >> 16) & 0xFFFF,
        "child_addr": (word >> 32) & 0xFF,
        "child_count": (word >> 40) & 0xFF,
        "bound": (word >> 48) & 0xFFF,
        "valid": (word >> 60) & 1,
    }


def decode_rule(word):
    return {
        "priority": word & 0xFFF,
        "action": (word >> 12) & 0xFFFF,
        "valid": (word >> 28) & 1,
    }


class CompileError(Exception):
    pass


class Tables:
    """Words of one slice: banks 0 to 7 (edges), bank 8 (rules) and ROOT_COUNT."""

    def __init__(self):
        self.banks = [dict() for _ in range(LEVELS + 1)]
        self.root_count = 0
        self.next_free = [0] * (LEVELS + 1)

    def allocate(self, bank, words, at=None):
        if not 1 <= words <= BANK_WORDS:
            raise CompileError(f"node of {words} words in bank {bank}")
        start = self.next_free[bank] if at is None else at
        if start + words > BANK_WORDS:
            raise CompileError(f"bank {bank} full")
        self.next_free[bank] = max(self.next_free[bank], start + words)
        return start

    def put(self, bank, addr, word):
        self.banks[bank][addr] = word

    def word(self, bank, addr):
        if addr not in self.banks[bank]:
            raise KeyError(f"bank {bank} address {addr} read but never written")
        return self.banks[bank][addr]

    def writes(self):
        for bank in range(LEVELS + 1):
            for addr in sorted(self.banks[bank]):
                yield bank, addr, self.banks[bank][addr]

    def copy(self):
        other = Tables()
        other.banks = [dict(bank) for bank in self.banks]
        other.root_count = self.root_count
        other.next_free = list(self.next_free)
        return other


def _place_rules(tables, rules):
    ordered = sorted(rules, key=lambda rule: -rule.priority)
    addr = tables.allocate(RULE_BANK, len(ordered))
    for offset, rule in enumerate(ordered):
        tables.put(RULE_BANK, addr + offset, rule_word(rule.priority, rule.action))
    return addr, len(ordered)


def _place_node(tables, level, rules, at=None):
    edges = {}
    for rule in rules:
        mask = chunk(rule.mask, level)
        value = chunk(rule.value, level) & mask
        edges.setdefault((value, mask), []).append(rule)

    # falling order of bound, so a visit can stop early
    order = sorted(edges.items(), key=lambda item: (-max(r.priority for r in item[1]), item[0]))
    addr = tables.allocate(level, len(order), at)
    for offset, ((value, mask), members) in enumerate(order):
        if level == LEVELS - 1:
            child_addr, child_words = _place_rules(tables, members)
        else:
            child_addr, child_words = _place_node(tables, level + 1, members)
        bound = max(rule.priority for rule in members)
        tables.put(level, addr + offset, edge_word(value, mask, child_addr, child_words - 1, bound))
    return addr, len(order)


def compile_rules(rules, tables=None):
    """Build a group's trie with the root at address 0 of bank 0."""
    for rule in rules:
        if not 1 <= rule.priority <= MAX_PRIORITY:
            raise CompileError(f"priority {rule.priority} out of range")
        if not 0 <= rule.action <= 0xFFFF:
            raise CompileError(f"action {rule.action} out of range")
    priorities = [rule.priority for rule in rules]
    if len(set(priorities)) != len(priorities):
        raise CompileError("priorities must be unique within a group")
    if tables is None:
        tables = Tables()
    if not rules:
        tables.root_count = 0
        return tables
    _, count = _place_node(tables, 0, rules, at=0)
    tables.root_count = count
    return tables


def compile_subtree(tables, level, rules):
    """Place a node for rules below an edge of level-1, into free words; returns (addr, words)."""
    if level == LEVELS:
        return _place_rules(tables, rules)
    return _place_node(tables, level, rules)
