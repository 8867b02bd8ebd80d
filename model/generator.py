from dataclasses import dataclass, field

import numpy as np

from .fixed import NPOINTS
from .postproc import FIRST_BIN, LOWER, SUBCARRIERS, SYNC, UPPER, first_active, is_reference

SAMPLE_RATE = 744187.5
SYMBOL_PAIRS = 2160
PREFIX = 112


@dataclass
class Host:
    amplitude: float = 12000.0
    peak_deviation: float = 50e3
    tones: tuple = ((1000.0, 1.0), (2700.0, 0.6), (6100.0, 0.3))

    def deviation(self, times, random):
        """Instantaneous deviation in Hz at the given times: the tones at random phases, scaled so that their
        largest sum over the times reaches the peak deviation."""
        audio = np.zeros(len(times))
        for frequency, level in self.tones:
            audio += level * np.sin(2 * np.pi * frequency * times + random.uniform(0, 2 * np.pi))
        audio /= np.max(np.abs(audio))
        return self.peak_deviation * audio

    def largest_deviation(self, times):
        return self.peak_deviation


@dataclass
class MultiplexHost(Host):
    """FM stereo multiplex with a tone in the left channel and the right one silent: the sum and, on the 38 kHz
    subcarrier, the difference signal share 90% of the system deviation, and the 19 kHz pilot has 10%."""
    peak_deviation: float = 75e3
    left: float = 1000.0
    pilot: float = 19000.0
    pilot_level: float = 0.1

    def deviation(self, times, random):
        left = np.sin(2 * np.pi * self.left * times)
        right = np.zeros(len(times))
        subcarrier = np.sin(2 * 2 * np.pi * self.pilot * times)
        pilot = np.sin(2 * np.pi * self.pilot * times)
        audio = (1 - self.pilot_level) * ((left + right) / 2 + (left - right) / 2 * subcarrier)
        return self.peak_deviation * (audio + self.pilot_level * pilot)

    def largest_deviation(self, times):
        return float(np.max(np.abs(self.deviation(times, None))))


def deviation_units(hertz):
    """A deviation in Hz in angle units of 2 pi / 65,536 per sample (one bin spacing, 363.4 Hz, is 32)."""
    return hertz * 65536 / SAMPLE_RATE


@dataclass
class Channel:
    gain: complex = 1.0
    echo: complex = 0.0
    echo_delay: int = 3
    noise: float = 2.0
    jumps: tuple = ()


@dataclass
class Generator:
    """Transmitted symbol t starts at pair start + 2160 t, so receiver position 0 belongs up to about 100 pairs before it."""
    seed: int = 1
    start: int = 8
    amplitude: float = 60.0
    partitions: int = 14
    first_block: int = 0
    host: Host = field(default_factory=Host)
    channels: tuple = (Channel(), Channel(gain=0.8 * np.exp(1j * 2.1)))
    blocks: dict = field(default_factory=dict)
    references: dict = field(default_factory=dict)

    def __post_init__(self):
        self.random = np.random.default_rng(self.seed)
        self.symbols = {}

    def symbol_start(self, t):
        return self.start + SYMBOL_PAIRS * t

    def symbol_at(self, pair):
        return int(np.floor((pair - self.start) / SYMBOL_PAIRS + 0.5))

    def block_of(self, t):
        return self.blocks.get(t, (t + self.first_block) % 32)

    def symbol(self, t):
        if t in self.symbols:
            return self.symbols[t]
        b = self.block_of(t)
        if b < len(SYNC):
            reference = SYNC[b]
        else:
            reference = self.references.get(t, int(self.random.choice([-1, 1])))
        bins = np.zeros(NPOINTS, dtype=complex)
        data = {}
        for side in (LOWER, UPPER):
            for u in range(first_active(self.partitions), SUBCARRIERS):
                k = FIRST_BIN + u if side == UPPER else -(FIRST_BIN + u)
                if is_reference(u):
                    value = reference
                else:
                    bits = self.random.integers(0, 2, 2) * 2 - 1
                    data[(side, u)] = (int(bits[0]), int(bits[1]))
                    value = (bits[0] + 1j * bits[1]) / np.sqrt(2)
                bins[k % NPOINTS] = self.amplitude * value
        useful = np.fft.ifft(bins) * NPOINTS
        samples = np.concatenate([useful[-PREFIX:], useful])
        self.symbols[t] = {"block": b, "reference": reference, "data": data, "samples": samples}
        return self.symbols[t]

    def digital(self, pairs):
        signal = np.zeros(pairs, dtype=complex)
        t = self.symbol_at(0) - 1
        while self.symbol_start(t) < pairs:
            begin = self.symbol_start(t)
            samples = self.symbol(t)["samples"]
            low, high = max(begin, 0), min(begin + SYMBOL_PAIRS, pairs)
            if high > low:
                signal[low:high] = samples[low - begin:high - begin]
            t += 1
        return signal

    def analog(self, pairs):
        deviation = self.host.deviation(np.arange(pairs) / SAMPLE_RATE, self.random)
        phase = 2 * np.pi * np.cumsum(deviation) / SAMPLE_RATE
        return self.host.amplitude * np.exp(1j * (phase + self.random.uniform(0, 2 * np.pi)))

    def largest_deviation(self, pairs):
        """The host's largest instantaneous deviation at the sample instants of the first pairs, in Hz."""
        return self.host.largest_deviation(np.arange(pairs) / SAMPLE_RATE)

    def receive(self, composite, channel):
        pairs = len(composite)
        delayed = np.concatenate([np.zeros(channel.echo_delay, dtype=complex), composite[:pairs - channel.echo_delay]])
        gain = np.full(pairs, complex(channel.gain))
        for pair, factor in channel.jumps:
            gain[pair:] *= factor
        signal = gain * (composite + channel.echo * delayed)
        deviation = np.sqrt(channel.noise * NPOINTS / 2)
        signal = signal + deviation * (self.random.standard_normal(pairs) + 1j * self.random.standard_normal(pairs))
        return signal

    def pairs(self, pairs):
        composite = self.digital(pairs) + self.analog(pairs)
        columns = []
        for channel in self.channels:
            signal = self.receive(composite, channel)
            columns.append(np.clip(np.round(signal.real), -32768, 32767))
            columns.append(np.clip(np.round(signal.imag), -32768, 32767))
        return np.stack(columns, axis=1).astype(np.int64)

    def expected_signs(self, first_useful_pair, order):
        """Transmitted QPSK signs in the given (side, u) order for the symbol whose useful part starts there."""
        t = self.symbol_at(first_useful_pair - PREFIX)
        data = self.symbol(t)["data"]
        signs = []
        for key in order:
            signs.extend(data[key])
        return signs
