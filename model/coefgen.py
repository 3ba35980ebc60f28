#!/usr/bin/env python3
import argparse
import math
import sys

import numpy as np

from cdpc_model import IFFT_POINTS, UNITY, pack_pair16, round_half_away

SPEED_OF_LIGHT = 299792458.0

DEFAULTS = {
    "rolloff": 0.25,
    "symbol_rate": 0.875e9,         # Bd
    "wavelength": 1550e-9,          # m
    "dispersion": 100000.0,         # ps/nm, accumulated over the link
    "fiber_sign": 1,                # +1 inverts exp(+j pi lambda^2 D L f^2 / c), -1 the opposite sign
    "delay": 8,                     # samples
    "taps": 17,
    "grid": 4096,                   # design grid, in samples at two samples per symbol
}

# One LSB below 1.0, so that rounding both rails can never lift |C[m]| above 1.0.
TABLE_PEAK = UNITY - 1


def _settings(overrides):
    unknown = set(overrides) - set(DEFAULTS)
    if unknown:
        raise TypeError(f"unknown settings: {sorted(unknown)}")
    settings = dict(DEFAULTS)
    settings.update(overrides)
    return settings


def rrc_spectrum(frequency, symbol_rate, rolloff):
    low = (1.0 - rolloff) * symbol_rate / 2.0
    high = (1.0 + rolloff) * symbol_rate / 2.0
    magnitude = np.abs(frequency)
    edge = 0.5 * (1.0 + np.cos(math.pi / (rolloff * symbol_rate) * (magnitude - low)))
    raised = np.where(magnitude <= low, 1.0, np.where(magnitude <= high, edge, 0.0))
    return np.sqrt(raised)


def fiber_phase(frequency, settings):
    """Phase of the fiber exp(+j pi lambda^2 D L f^2 / c), times fiber_sign."""
    if settings["fiber_sign"] not in (1, -1):
        raise ValueError("fiber_sign must be +1 or -1")
    dispersion = settings["dispersion"] * 1e-3      # ps/nm to s/m
    phase = math.pi * settings["wavelength"] ** 2 * dispersion * frequency ** 2 / SPEED_OF_LIGHT
    return settings["fiber_sign"] * phase


def target_spectrum(frequency, settings):
    """RRC times the inverse of the fiber, exp(-j pi lambda^2 D L f^2 / c), then the delay."""
    sample_rate = 2.0 * settings["symbol_rate"]
    inverse = np.exp(-1j * fiber_phase(frequency, settings))
    delay = np.exp(-2j * math.pi * frequency * settings["delay"] / sample_rate)
    return rrc_spectrum(frequency, settings["symbol_rate"], settings["rolloff"]) * inverse * delay


def full_response(**overrides):
    """Response on the design grid, delay applied, before the window."""
    settings = _settings(overrides)
    frequency = np.fft.fftfreq(settings["grid"], 1.0 / (2.0 * settings["symbol_rate"]))
    return np.fft.ifft(target_spectrum(frequency, settings))


def first_tap(**overrides):
    """Sample index of the first kept tap; the window is centred on the delayed pulse."""
    settings = _settings(overrides)
    return settings["delay"] - (settings["taps"] - 1) // 2


def _window_indices(overrides):
    taps = _settings(overrides)["taps"]
    return np.arange(first_tap(**overrides), first_tap(**overrides) + taps)


def energy_captured(**overrides):
    """Fraction of the response energy that falls inside the window."""
    energy = np.abs(full_response(**overrides)) ** 2
    return float(energy[_window_indices(overrides)].sum() / energy.sum())


def response(**overrides):
    """Kept taps as complex floats, scaled so that max |DFT128(h)| = 1.0; h[0..16] at the default delay."""
    indices = _window_indices(overrides)

    # Rectangular window: plain truncation is the least-squares best fit to the target.
    kept = full_response(**overrides)[indices]

    placed = np.zeros(IFFT_POINTS, dtype=np.complex128)
    placed[indices % IFFT_POINTS] = kept
    peak = np.abs(np.fft.fft(placed)).max()
    return (kept / peak).tolist()


def coefficients(**overrides):
    """Q1.14 table, 128 (ci, cq) pairs, with every |C[m]| within 1.0."""
    placed = np.zeros(IFFT_POINTS, dtype=np.complex128)
    placed[_window_indices(overrides) % IFFT_POINTS] = response(**overrides)
    spectrum = np.fft.fft(placed) * TABLE_PEAK
    table = [(round_half_away(c.real), round_half_away(c.imag)) for c in spectrum]
    if any(ci * ci + cq * cq > UNITY * UNITY for ci, cq in table):
        raise ArithmeticError("coefficient magnitude above 1.0")
    return table


def table_words(table):
    return [pack_pair16(ci, cq) for ci, cq in table]


def main(argv):
    parser = argparse.ArgumentParser(description="CDPC coefficient table, one {C_I, C_Q} hex word per bin")
    parser.add_argument("--rolloff", type=float, default=DEFAULTS["rolloff"])
    parser.add_argument("--symbol-rate", type=float, default=DEFAULTS["symbol_rate"], help="Bd")
    parser.add_argument("--wavelength", type=float, default=DEFAULTS["wavelength"], help="m")
    parser.add_argument("--dispersion", type=float, default=DEFAULTS["dispersion"], help="ps/nm")
    parser.add_argument("--delay", type=int, default=DEFAULTS["delay"], help="samples")
    parser.add_argument("--fiber-sign", type=int, choices=(1, -1), default=DEFAULTS["fiber_sign"],
                        help="-1 for a fiber exp(-j pi lambda^2 D L f^2 / c)")
    parser.add_argument("--energy", action="store_true", help="print the captured energy instead")
    args = parser.parse_args(argv)

    settings = {
        "rolloff": args.rolloff,
        "symbol_rate": args.symbol_rate,
        "wavelength": args.wavelength,
        "dispersion": args.dispersion,
        "delay": args.delay,
        "fiber_sign": args.fiber_sign,
    }
    if args.energy:
        print(f"{100.0 * energy_captured(**settings):.3f}% of the response energy in the 17-tap window")
        return 0
    for word in table_words(coefficients(**settings)):
        print(f"{word:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
