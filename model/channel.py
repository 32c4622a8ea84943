"""Line stimulus for the receive DSP: remote PAM3 through an ISI channel, near-end echo, noise and a tone."""

from dataclasses import dataclass

import numpy as np

ECHO_SPAN = 544
FRACTION = 8
ADC_BITS = 10


@dataclass
class Profile:
    """Channel in ADC LSB. Every field is an integer so that the stimulus is the same on any host."""

    pulse: tuple = (8, 120, 40, 14, 6, 3, 1)
    echo_head: tuple = (30, 96, 70, 28, -6, -22, -20, -14, -9, -5, -3, -1)
    reflections: tuple = ((45, 14), (46, 8), (130, -9), (131, -5), (300, 6), (470, -4))
    echo_tail_q8: int = -512
    echo_tail_decay_q8: int = 255
    echo_scale_q8: int = 96
    noise_q8: int = 5 * 256
    tone_q8: int = 0
    # cos and sin of 2*pi*0.23 in Q30
    tone_rotation_q30: tuple = (134575535, 1065275049)
    impulses: tuple = ()


@dataclass
class Stimulus:
    samples: np.ndarray
    local: np.ndarray
    remote: np.ndarray
    clipped: int = 0


def echo_response(profile):
    """Echo taps in 1/256 LSB, k = 0 .. ECHO_SPAN-3 (the FFE cursor delays the echo by two symbols)."""
    length = ECHO_SPAN - 2
    taps = np.zeros(length, dtype=np.int64)
    for k, value in enumerate(profile.echo_head):
        taps[k] = value << FRACTION

    # slow droop of the line coupling
    sign = -1 if profile.echo_tail_q8 < 0 else 1
    magnitude = abs(profile.echo_tail_q8)
    for k in range(len(profile.echo_head), length):
        taps[k] += sign * magnitude
        magnitude = (magnitude * profile.echo_tail_decay_q8) >> 8

    for k, value in profile.reflections:
        taps[k] += value << FRACTION
    return (taps * profile.echo_scale_q8) >> 8


def pam3(generator, count):
    return (generator.random_raw(count) >> np.uint64(32)).astype(np.int64) % 3 - 1


def gaussian(generator, count):
    """Irwin-Hall sum of twelve 16-bit uniforms, scaled to a standard deviation of 2**17."""
    words = generator.random_raw(3 * count).reshape(count, 3)
    total = np.zeros(count, dtype=np.int64)
    for word in range(3):
        for lane in range(4):
            total += ((words[:, word] >> np.uint64(16 * lane)) & np.uint64(0xFFFF)).astype(np.int64)
    return 2 * total - 12 * 0xFFFF


def tone(profile, count):
    """Integer rotation, amplitude tone_q8 in 1/256 LSB."""
    shift = 30
    half = 1 << (shift - 1)
    cosine_step, sine_step = profile.tone_rotation_q30
    real = profile.tone_q8 << 16
    imaginary = 0
    values = np.zeros(count, dtype=np.int64)
    for n in range(count):
        values[n] = (real + (1 << 15)) >> 16
        real, imaginary = (
            (real * cosine_step - imaginary * sine_step + half) >> shift,
            (real * sine_step + imaginary * cosine_step + half) >> shift,
        )
    return values


def generate(profile, count, seed):
    generator = np.random.PCG64(np.random.SeedSequence(seed))
    remote = pam3(generator, count)
    local = pam3(generator, count)
    noise = gaussian(generator, count)

    pulse = np.array(profile.pulse, dtype=np.int64) << FRACTION
    received = np.convolve(remote, pulse)[:count]
    echo = np.convolve(local, echo_response(profile))[:count]
    line = received + echo + ((noise * profile.noise_q8) >> 17)
    if profile.tone_q8:
        line = line + tone(profile, count)
    for n, value in profile.impulses:
        if n < count:
            line[n] += value << FRACTION

    # ADC: round to nearest, saturate to 10 bits
    full_scale = 1 << (ADC_BITS - 1)
    rounded = (line + (1 << (FRACTION - 1))) >> FRACTION
    samples = np.clip(rounded, -full_scale, full_scale - 1)
    clipped = int(np.count_nonzero(samples != rounded))
    return Stimulus(samples=samples, local=local, remote=remote, clipped=clipped)
