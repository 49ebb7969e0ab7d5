from .hashes import chan_of

CFG_RESET = 0x0000C800
STAT_ERROR_BIT = 8
LIMIT_MAX = 63


def steer(line):
    return chan_of(line)


def cfg_fields(word):
    """CHAN_CFG word to (limit, low, high)."""
    return word & 0x3F, (word >> 8) & 0xF, (word >> 12) & 0xF


def cfg_word(limit, low, high):
    return (high << 12) | (low << 8) | limit


# PORT RULES

def throttle_allows(occ, low, high, issued_last_cycle):
    if occ < low:
        return True
    if occ <= high:
        return not issued_last_cycle
    return False


def issue_allowed(outstanding, limit, occ, low, high, issued_last_cycle):
    return outstanding < limit and throttle_allows(occ, low, high, issued_last_cycle)


def next_outstanding(outstanding, issue, credit):
    """Return (outstanding at the next cycle, credit error). Both inputs are start-of-cycle values."""
    returned = credit and outstanding != 0
    error = credit and outstanding == 0
    return outstanding + int(issue) - int(returned), error


# PORT

class ChannelPort:
    """One chan_port, stepped once per core cycle.

    The credit and occ given to step() are the values the port logic sees in that cycle,
    that is, after the pin registers. A bench that drives pf_credit and pf_occ must delay
    them by its pin register stages before calling step().
    """

    def __init__(self, cfg=CFG_RESET):
        self.limit, self.low, self.high = cfg_fields(cfg)
        self.outstanding = 0
        self.error = False
        self.issued_last_cycle = False

    def write_cfg(self, word):
        self.limit, self.low, self.high = cfg_fields(word)

    def write_stat(self, word):
        if (word >> STAT_ERROR_BIT) & 1:
            self.error = False

    def read_stat(self):
        return (int(self.error) << STAT_ERROR_BIT) | self.outstanding

    def can_issue(self, occ):
        return issue_allowed(self.outstanding, self.limit, occ, self.low, self.high,
                             self.issued_last_cycle)

    def step(self, pending, credit, occ):
        """Advance one cycle. pending: a prefetch is waiting at the port. Returns True on issue."""
        issue = pending and self.can_issue(occ)
        self.outstanding, error = next_outstanding(self.outstanding, issue, credit)
        self.error = self.error or error
        self.issued_last_cycle = issue
        return issue


def issue_pattern(cfg, pending, credits, occs):
    """Issue cycles of one port. pending[c] prefetches reach the port in cycle c and may issue from c."""
    port = ChannelPort(cfg)
    waiting = 0
    issues = []
    for cycle, (arrivals, credit, occ) in enumerate(zip(pending, credits, occs)):
        waiting += arrivals
        if port.step(waiting > 0, credit, occ):
            waiting -= 1
            issues.append(cycle)
    return issues, port
