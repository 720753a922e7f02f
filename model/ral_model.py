"""Transaction-level model of Catalina-RAL, one block at a time."""

from dataclasses import dataclass, field

from ral_arith import (
    FFT_W,
    accumulate,
    correlate,
    fft_forward,
    fft_inverse,
    inverse_to_sample,
    natural_order,
    ramp_bin,
    sat,
    track_sums,
    track_update,
)

LANES = 8


def update_lag(n):
    return 2 if n >= 32 else 4


def inverse_lag(n):
    return 2 if n >= 32 else 3


@dataclass
class Scenario:
    n: int = 32
    bulk_delay: int = 64
    leak_shift: int = 0
    gain_shift: int = 32
    phase_shift: int = 32
    slope_shift: int = 32
    track_enable: int = 0
    params: list = field(default_factory=lambda: [(0, 0, 0, 0)] * LANES)
    main: list = field(default_factory=list)
    w0: int = 0
    lanes: list = field(default_factory=lambda: [[] for _ in range(LANES)])
    member: list = field(default_factory=lambda: [[] for _ in range(LANES)])
    lane_blocks: int = 0


@dataclass
class Result:
    free_run_blocks: int = 0
    window_ends: list = field(default_factory=list)
    residual: list = field(default_factory=list)
    residual_blocks: list = field(default_factory=list)
    active_params: list = field(default_factory=list)
    track_params: list = field(default_factory=list)
    acc: list = field(default_factory=list)
    sums: list = field(default_factory=list)
    main_spectra: list = field(default_factory=list)
    lane_spectra: list = field(default_factory=list)
    residual_spectra: list = field(default_factory=list)
    correlations: list = field(default_factory=list)


def main_window(main, end, n):
    if end > len(main):
        raise ValueError(f"main stream has {len(main)} samples, window ends at {end}")
    return [main[m] if m >= 0 else (0, 0) for m in range(end - n, end)]


def lane_window(samples, block, n):
    hop = n // 2
    start = block * hop - hop
    if start + n > len(samples):
        raise ValueError(f"lane stream has {len(samples)} samples, block {block} needs {start + n}")
    return [samples[t] if t >= 0 else (0, 0) for t in range(start, start + n)]


def window_ends(scenario):
    n = scenario.n
    hop = n // 2
    ends = []

    # free-running blocks while the main stream waits at w0
    end = n
    while end + scenario.bulk_delay <= scenario.w0:
        ends.append(end)
        end += hop
    free_run = len(ends)

    # lane-timed blocks from the release on
    for block in range(scenario.lane_blocks):
        ends.append(scenario.w0 - scenario.bulk_delay + (block + 1) * hop)
    return free_run, ends


def run(scenario, record_spectra=True):
    n = scenario.n
    hop = n // 2
    lag = update_lag(n)
    zero = (0, 0)

    free_run, ends = window_ends(scenario)
    result = Result(free_run_blocks=free_run, window_ends=ends)

    acc = [[zero] * n for _ in range(LANES)]
    track = [tuple(p) for p in scenario.params]
    history = []

    for block, end in enumerate(ends):
        lane_block = block - free_run
        active = history[block - lag] if block >= lag else [tuple(p) for p in scenario.params]
        result.active_params.append(active)

        # main spectrum
        main_spectrum = fft_forward(main_window(scenario.main, end, n), n)

        # lane spectra and ramp
        members = [lane_block >= 0 and scenario.member[i][lane_block] for i in range(LANES)]
        z_spectra = [None] * LANES
        y_spectra = [None] * LANES
        for i in range(LANES):
            if not members[i]:
                continue
            x = fft_forward(lane_window(scenario.lanes[i], lane_block, n), n)
            g_re, g_im, phi, sigma = active[i]
            pairs = [ramp_bin(x[p], p, n, (g_re, g_im), phi, sigma) for p in range(n)]
            z_spectra[i] = [z for z, _ in pairs]
            y_spectra[i] = [y for _, y in pairs]

        # combiner
        residual_spectrum = []
        for p in range(n):
            d_re, d_im = main_spectrum[p]
            for i in range(LANES):
                if members[i]:
                    d_re -= y_spectra[i][p][0]
                    d_im -= y_spectra[i][p][1]
            residual_spectrum.append((sat(d_re, FFT_W), sat(d_im, FFT_W)))

        # correlators and accumulators
        correlations = [None] * LANES
        for i in range(LANES):
            if members[i]:
                correlations[i] = [correlate(residual_spectrum[p], z_spectra[i][p]) for p in range(n)]
            else:
                correlations[i] = [zero] * n
            acc[i] = [accumulate(acc[i][p], correlations[i][p], scenario.leak_shift) for p in range(n)]

        # tracking loop
        block_sums = []
        for i in range(LANES):
            s0, s1 = track_sums(acc[i], n)
            block_sums.append((s0, s1))
            if (scenario.track_enable >> i) & 1:
                track[i] = track_update(track[i], s0, s1, scenario.gain_shift,
                                        scenario.phase_shift, scenario.slope_shift)
        history.append(list(track))
        result.sums.append(block_sums)

        # inverse and kept half
        time_positions = fft_inverse(natural_order(residual_spectrum, n), n)
        time_samples = natural_order(time_positions, n)
        kept = [inverse_to_sample(y) for y in time_samples[hop:]]
        result.residual_blocks.append(kept)
        result.residual.extend(kept)

        if record_spectra:
            result.main_spectra.append(main_spectrum)
            result.lane_spectra.append(y_spectra)
            result.residual_spectra.append(residual_spectrum)
            result.correlations.append(correlations)

    result.track_params = track
    result.acc = acc
    return result
