# Rank-order gray-level matching reference model

WINDOW = 16
CENTER_COLUMN = 8
CENTER_ROW = 8
LEVELS = 256
FIRST_OUTPUT_POSITION = WINDOW - 1

ROW_LENGTH_RESET = 1024
CONFIG_RESET = (1 << 16) | ROW_LENGTH_RESET
CONFIG_MASK = (1 << 19) - 1
RING_QUIET_EDGES = 4


def config_fields(config):
    return config & 0xFFFF, (config >> 16) & 1, (config >> 17) & 1, (config >> 18) & 1


def pack_config(row_length, enable=1, clear=0, round_up=0):
    return (row_length & 0xFFFF) | ((enable & 1) << 16) | ((clear & 1) << 17) | ((round_up & 1) << 18)


def column_word(pixels):
    word = 0
    for row, value in enumerate(pixels):
        word |= (value & 0xFF) << (8 * row)
    return word


def column_pixels(word):
    return [(word >> (8 * row)) & 0xFF for row in range(WINDOW)]


class Histogram:
    """Sliding 256-bin histogram of one image's window."""

    def __init__(self):
        self.bins = [0] * LEVELS
        self.bins[0] = WINDOW * WINDOW

    def replace(self, leaving, entering):
        for value in leaving:
            self.bins[value] -= 1
        for value in entering:
            self.bins[value] += 1

    def below(self, level):
        return sum(self.bins[:level])

    def smallest_reaching(self, count):
        total = 0
        for level in range(LEVELS):
            total += self.bins[level]
            if total >= count:
                return level
        raise ValueError("count above window size")


class RankMatchModel:
    """Port-level model of rank_match, not cycle accurate.

    Crossings are taken as settled: call settle() where the hardware
    would have had 0.5 us to carry the ring's configuration to the core.
    """

    def __init__(self, plant=False):
        self.plant = plant
        self.ring_reset()
        self.ring_idle(RING_QUIET_EDGES)
        self.core_reset()
        self.settle()

    # Control ring
    def ring_reset(self):
        self.segment = 0
        self.ring_config = CONFIG_RESET
        self.quiet = RING_QUIET_EDGES

    def ring_out(self):
        return self.segment & 1

    def ring_edge(self, shift=0, capture=0, update=0, ring_in=0):
        """One rising edge of ring_clk; returns ring_out seen before it."""
        out = self.segment & 1
        if self.quiet > 0:
            self.quiet -= 1
            return out
        if shift:
            self.segment = (self.segment >> 1) | ((ring_in & 1) << 31)
        elif capture:
            self.segment = self.status_word()
        elif update:
            self.ring_config = self.segment & CONFIG_MASK
        return out

    def ring_idle(self, edges):
        for _ in range(edges):
            self.ring_edge()

    def ring_write(self, word):
        for bit in range(32):
            self.ring_edge(shift=1, ring_in=(word >> bit) & 1)
        self.ring_edge(update=1)

    def ring_read(self, ring_in_word=0):
        self.ring_edge(capture=1)
        word = 0
        for bit in range(32):
            word |= self.ring_edge(shift=1, ring_in=(ring_in_word >> bit) & 1) << bit
        return word

    def settle(self):
        self.core_config = self.ring_config
        self._apply_clear()

    # Core
    def core_reset(self):
        self.ref_columns = [[0] * WINDOW for _ in range(WINDOW)]
        self.test_columns = [[0] * WINDOW for _ in range(WINDOW)]
        self.ref_histogram = Histogram()
        self.test_histogram = Histogram()
        self.row_open = False
        self.position = 0
        self.row_length = 0
        self.row_round_up = 0
        self.framing = 0
        self.pixel_count = 0
        self.pending = []
        self.init_done = 1

    def _clear_active(self):
        return config_fields(self.core_config)[2] == 1

    def _apply_clear(self):
        if self._clear_active():
            self.framing = 0
            self.pixel_count = 0

    def _set_framing(self):
        if not self._clear_active():
            self.framing = 1

    def rank(self, center):
        equal = self.test_histogram.bins[center]
        if self.plant:
            equal += 1
        return self.test_histogram.below(center) + (equal + self.row_round_up) // 2

    def mapped_level(self, rank):
        if rank == 0:
            return 0
        return self.ref_histogram.smallest_reaching(rank)

    def transfer(self, sor, ref, test):
        """One column transfer; returns (pix_test, pix_mapped, pix_eor) or None."""
        ref = list(ref)
        test = list(test)

        # Slide the window
        self.ref_histogram.replace(self.ref_columns[0], ref)
        self.test_histogram.replace(self.test_columns[0], test)
        self.ref_columns = self.ref_columns[1:] + [ref]
        self.test_columns = self.test_columns[1:] + [test]

        # Apply the row rules
        if sor:
            if self.row_open:
                self._set_framing()
            self.row_open = True
            self.position = 0
            self.row_length = config_fields(self.core_config)[0]
            self.row_round_up = config_fields(self.core_config)[3]
        elif self.row_open:
            self.position += 1
        else:
            self._set_framing()
            return None
        position = self.position
        end_of_row = position == self.row_length - 1
        if end_of_row:
            self.row_open = False
        if position < FIRST_OUTPUT_POSITION:
            return None

        # Rank and map the center pixel
        center = self.test_columns[CENTER_COLUMN][CENTER_ROW]
        result = (center, self.mapped_level(self.rank(center)), int(end_of_row))
        self.pending.append(result)
        return result

    def take_output(self):
        result = self.pending.pop(0)
        if not self._clear_active():
            self.pixel_count = (self.pixel_count + 1) % 4096
        return result

    def status_word(self):
        row_length, enable, clear, _ = config_fields(self.core_config)
        return (row_length
                | (enable << 16)
                | (clear << 17)
                | (self.init_done << 18)
                | (self.framing << 19)
                | (self.pixel_count << 20))

    def run(self, columns):
        """Transfers (sor, ref, test) columns and takes every output at once."""
        outputs = []
        for sor, ref, test in columns:
            if self.transfer(sor, ref, test) is not None:
                outputs.append(self.take_output())
        return outputs
