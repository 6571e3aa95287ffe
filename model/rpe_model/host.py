"""Host receiver and host FIFO timing"""

CORE_PERIOD_PS = 8474
FABRIC_PERIOD_PS = 16000
FIFO_DEPTH = 16


def fabric_edge_at_or_after(cycle):
    return -(-(cycle * CORE_PERIOD_PS) // FABRIC_PERIOD_PS)


def core_cycle_of_edge(edge):
    return -(-(edge * FABRIC_PERIOD_PS) // CORE_PERIOD_PS)


class HostPort:
    """Bench offer queue, host FIFO and decoder read timing at nominal latencies.

    Words are offered in the order of the bursts given, each burst from its own
    cycle, one a fabric edge while host_tready is high. The decoder reads one
    word a core cycle, `latency` core cycles after the word's fabric edge.
    """

    def __init__(self, words, bursts, latency=3):
        self.words = []
        for cycle, first, count in bursts:
            for index in range(first, first + count):
                self.words.append((cycle, words[index][0], words[index][1]))
        self.latency = latency
        self.edges = {}
        self.decoded = {}
        self.next = 0
        self.epoch_start = 0
        self.last_edge = -1
        self.last_decode = -1
        self.ready = 0
        self.stalled = False

    def _edge(self, index):
        if index in self.edges:
            return self.edges[index]
        offer, _, _ = self.words[index]
        edge = max(fabric_edge_at_or_after(offer), self.last_edge + 1,
                   fabric_edge_at_or_after(self.ready))
        older = index - FIFO_DEPTH
        if older >= self.epoch_start:
            if older not in self.decoded:
                return None
            edge = max(edge, fabric_edge_at_or_after(self.decoded[older] + 2))
        self.edges[index] = edge
        self.last_edge = edge
        return edge

    def next_time(self, now):
        """Cycle of the next decoder read, or None while stalled or drained."""
        if self.stalled or self.next >= len(self.words):
            return None
        edge = self._edge(self.next)
        if edge is None:
            return None
        return max(core_cycle_of_edge(edge) + self.latency, self.last_decode + 1, now)

    def take(self, now):
        """Read the next word at cycle now and return (data, last)."""
        index = self.next
        _, data, last = self.words[index]
        self.decoded[index] = now
        self.last_decode = now
        self.next += 1
        return data, last

    def reset(self, start, release):
        """Lose the words in the FIFO and hold the port until release."""
        index = self.next
        while index < len(self.words):
            edge = self._edge(index)
            if edge is None or core_cycle_of_edge(edge) >= start:
                break
            index += 1
        for later in list(self.edges):
            if later >= index:
                del self.edges[later]
        self.last_edge = max((self.edges[item] for item in self.edges), default=-1)
        self.next = index
        self.epoch_start = index
        self.ready = release + 3
        self.last_decode = max(self.last_decode, release)
        self.stalled = False

    def remaining(self):
        return len(self.words) - self.next
