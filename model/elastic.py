#!/usr/bin/env python3
"""Elastic-buffer occupancy of the earliest and the latest lane."""

import math

SAMPLE_PERIOD = 1e9 / 245.76e6
CORE_PERIOD = 1e9 / 1.125e9
RCLK_PERIOD = 1e9 / 125e6
GRAY_DELAY = 0.8
SYNC_STAGES = 2
START_LATENCY = 4
RELEASE_LATENCY = 4
DESKEW_CYCLES = 110
DEPTH = {16: 32, 32: 32, 64: 64}


def next_edge(time, period, phase):
    return phase + math.ceil((time - phase) / period) * period


def lane_writes(skew, ppm, phase, marker_words, duration):
    """Entry write times of one lane, each as (time, is_marker).

    The transmitter's samples run at exactly 245.76 Msps. A word leaves in the
    first rclk slot after both of its samples exist, a marker takes a slot of
    its own every marker_words data words, and every other slot is idle."""
    period = RCLK_PERIOD / (1 + ppm * 1e-6)
    writes = []
    word = 0
    since_marker = marker_words // 2
    slot = 0
    while True:
        edge = phase + slot * period
        if edge > duration:
            return writes
        if since_marker == marker_words:
            writes.append((edge, True))
            since_marker = 0
        elif skew + (2 * word + 2) * SAMPLE_PERIOD <= edge:
            writes.append((edge, False))
            word += 1
            since_marker += 1
        slot += 1


class Lane:
    def __init__(self, writes, ppm, phase, n):
        self.writes = writes
        self.rclk_period = RCLK_PERIOD / (1 + ppm * 1e-6)
        self.rclk_phase = phase
        self.hop_samples = n // 2

        # write count as seen by the core after the Gray crossing
        self.visible = []
        for time, _ in writes:
            first = next_edge(time + GRAY_DELAY, CORE_PERIOD, 0.0)
            self.visible.append(first + (SYNC_STAGES - 1) * CORE_PERIOD)

        self.read_count = 0
        self.read_times = []
        self.hop = 0
        self.joined = False
        self.at_marker = False
        self.flag_time = None

    def step(self, now):
        if self.at_marker:
            return
        if self.read_count >= len(self.writes) or self.visible[self.read_count] > now:
            return
        is_marker = self.writes[self.read_count][1]
        if is_marker:
            self.at_marker = True
            self.flag_time = now
            return
        if not self.joined:
            self.read_count += 1
            self.read_times.append(now)
            return
        if self.hop < self.hop_samples:
            self.read_count += 1
            self.read_times.append(now)
            self.hop += 2

    def pop_marker(self, now):
        self.at_marker = False
        self.flag_time = None
        self.joined = True
        self.read_count += 1
        self.read_times.append(now)

    def occupancy(self):
        """Worst true occupancy and worst occupancy as the writer sees it."""
        worst_true = 0
        worst_seen = 0
        reads_done = 0
        reads_seen = 0
        seen_times = []
        for time in self.read_times:
            first = next_edge(time + GRAY_DELAY, self.rclk_period, self.rclk_phase)
            seen_times.append(first + (SYNC_STAGES - 1) * self.rclk_period)
        for index, (time, _) in enumerate(self.writes):
            while reads_done < len(self.read_times) and self.read_times[reads_done] < time:
                reads_done += 1
            while reads_seen < len(seen_times) and seen_times[reads_seen] < time:
                reads_seen += 1
            worst_true = max(worst_true, index + 1 - reads_done)
            worst_seen = max(worst_seen, index + 1 - reads_seen)
        return worst_true, worst_seen


def simulate(n, skew_samples, ppm_early, ppm_late, phase_early, phase_late, marker_words, duration,
             deskew_cycles=DESKEW_CYCLES):
    early = Lane(lane_writes(0.0, ppm_early, phase_early, marker_words, duration),
                 ppm_early, phase_early, n)
    late = Lane(lane_writes(skew_samples * SAMPLE_PERIOD, ppm_late, phase_late, marker_words, duration),
                ppm_late, phase_late, n)
    lanes = [early, late]

    last_start = -10 ** 9
    ready_since = None
    window_open = None
    release_at = None
    missed = 0
    cycle = 0
    while cycle * CORE_PERIOD < duration:
        now = cycle * CORE_PERIOD

        # deskew window and release
        if release_at is None and any(lane.at_marker for lane in lanes):
            if window_open is None:
                window_open = cycle
            if all(lane.at_marker for lane in lanes):
                release_at = cycle + RELEASE_LATENCY
            elif cycle - window_open >= deskew_cycles:
                missed += 1
                release_at = cycle + RELEASE_LATENCY
        if release_at == cycle:
            for lane in lanes:
                if lane.at_marker:
                    lane.pop_marker(now)
            window_open = None
            release_at = None

        # block start
        joined = all(lane.joined for lane in lanes)
        full = joined and all(lane.hop == lane.hop_samples for lane in lanes)
        if full and ready_since is None:
            ready_since = cycle
        if ready_since is not None and cycle >= ready_since + START_LATENCY \
                and cycle >= last_start + 2 * n + 4:
            for lane in lanes:
                lane.hop = 0
            last_start = cycle
            ready_since = None

        for lane in lanes:
            lane.step(now)
        cycle += 1

    early_true, early_seen = early.occupancy()
    late_true, late_seen = late.occupancy()
    return max(early_true, late_true), max(early_seen, late_seen), missed


def sweep(n, skew, deskew_cycles, marker_words, duration):
    worst_true = 0
    worst_seen = 0
    missed = 0
    runs = 0
    for ppm_early in (-100, 100):
        for ppm_late in (-100, 100):
            for phase_early in (0.0, 2.1, 4.3, 6.5):
                for phase_late in (0.0, 3.7):
                    true, seen, lost = simulate(n, skew, ppm_early, ppm_late, phase_early, phase_late,
                                                marker_words, duration, deskew_cycles)
                    runs += 1
                    if lost:
                        missed += 1
                        continue
                    worst_true = max(worst_true, true)
                    worst_seen = max(worst_seen, seen)
    return worst_true, worst_seen, missed, runs


def main():
    duration = 20000.0
    marker_words = 997
    print(f"rclk 125 MHz +/-100 ppm, 245.76 Msps, a marker every {marker_words} data words, "
          f"Gray delay {GRAY_DELAY} ns, {SYNC_STAGES}-flop synchronizers, {duration / 1000:.0f} us a run")
    print("occupancy in entries over the runs whose releases all came in the window")
    print(f"{'N':>3} {'skew':>5} {'window':>7} {'true':>5} {'seen':>5} {'depth':>6} {'missed':>7}")
    for n in (16, 32, 64):
        for skew, window in ((0, 110), (12, 110), (20, 110), (22, 110), (23, 110), (24, 110), (24, 124)):
            true, seen, missed, runs = sweep(n, skew, window, marker_words, duration)
            print(f"{n:>3} {skew:>5} {window:>7} {true:>5} {seen:>5} {DEPTH[n]:>6} {missed:>3} of {runs}")


if __name__ == "__main__":
    main()
