import numpy as np

BEAMS = 8
LEVEL_SCALE = 16

# own-track response by bit offset, a little off PR(1,2,2,1) so that the equalizer has work
OWN_RESPONSE = {-1: 0.06, 0: 1.08, 1: 1.92, 2: 2.07, 3: 0.94, 4: 0.12}

# neighbor-track response by bit offset, scaled per beam and side
CROSS_RESPONSE = {-1: 0.45, 0: 1.0, 1: 0.55, 2: 0.1}


class Channel:
    def __init__(self, seed, noise=0.5, cross=0.0, cross_lower=None, cross_upper=None,
                 own=None, gain=1.0):
        self.seed = seed
        self.noise = noise
        self.own = dict(OWN_RESPONSE if own is None else own)
        self.cross_lower = np.full(BEAMS, cross, dtype=float) if cross_lower is None else np.asarray(cross_lower, float)
        self.cross_upper = np.full(BEAMS, cross, dtype=float) if cross_upper is None else np.asarray(cross_upper, float)
        self.cross_lower[0] = 0.0
        self.cross_upper[BEAMS - 1] = 0.0
        self.gain = gain

    def generate(self, length):
        rng = np.random.default_rng(self.seed)
        margin = 8
        bits = rng.integers(0, 2, size=(BEAMS, length + 2 * margin))
        symbol = 2.0 * bits - 1.0

        def filtered(response):
            out = np.zeros((BEAMS, length))
            for offset, weight in response.items():
                out += weight * symbol[:, margin - offset:margin - offset + length]
            return out

        own = filtered(self.own)
        cross = filtered(CROSS_RESPONSE)
        signal = own.copy()
        signal[1:] += self.cross_lower[1:, None] * cross[:-1]
        signal[:-1] += self.cross_upper[:-1, None] * cross[1:]
        noise = rng.normal(0.0, self.noise, size=(BEAMS, length))
        samples = np.rint(LEVEL_SCALE * (self.gain * signal + noise))
        samples = np.clip(samples, -128, 127).astype(np.int64)
        return bits[:, margin:margin + length], samples
