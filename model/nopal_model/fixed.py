"""Every helper takes a Python int or an int64 numpy array and returns the same kind."""

import numpy as np


def _is_array(value):
    return isinstance(value, np.ndarray)


def _as_int(value):
    if _is_array(value):
        if value.dtype != np.int64:
            raise TypeError(f"expected int64 array, got {value.dtype}")
        return value
    return int(value)


def shift_right(value, shift):
    """Arithmetic shift right without rounding (truncation towards minus infinity)."""
    value = _as_int(value)
    if shift < 0:
        raise ValueError("negative shift")
    return value >> shift


def round_shift(value, shift):
    """Divide by 2**shift, round half up: (value + 2**(shift-1)) >> shift."""
    value = _as_int(value)
    if shift < 0:
        raise ValueError("negative shift")
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def round_half_up(value, shift):
    """Same as round_shift, under the name the hardware notes use."""
    return round_shift(value, shift)


def saturate(value, bits):
    """Clip to the signed range of a bits-wide word."""
    value = _as_int(value)
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if _is_array(value):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def saturate_unsigned(value, bits):
    """Clip to 0 .. 2**bits - 1."""
    value = _as_int(value)
    high = (1 << bits) - 1
    if _is_array(value):
        return np.clip(value, 0, high)
    return min(max(value, 0), high)


def round_shift_saturate(value, shift, bits):
    """round_shift, then saturate to a signed bits-wide word."""
    return saturate(round_shift(value, shift), bits)


def wrap(value, bits):
    """Two's complement wrap to a signed bits-wide word (modulo arithmetic)."""
    value = _as_int(value)
    mask = (1 << bits) - 1
    sign = 1 << (bits - 1)
    return ((value + sign) & mask) - sign


def to_unsigned(value, bits):
    """Bit pattern of a signed value as an unsigned bits-wide field."""
    value = _as_int(value)
    return value & ((1 << bits) - 1)


def from_unsigned(value, bits):
    """Signed value of a bits-wide field."""
    return wrap(_as_int(value), bits)


def bitrev(value, bits):
    """Reverse the low bits of value."""
    if _is_array(value):
        value = _as_int(value)
        result = np.zeros_like(value)
        for i in range(bits):
            result |= ((value >> i) & 1) << (bits - 1 - i)
        return result
    value = int(value)
    result = 0
    for i in range(bits):
        result |= ((value >> i) & 1) << (bits - 1 - i)
    return result


def bitrev7(value):
    return bitrev(value, 7)


def bitrev8(value):
    return bitrev(value, 8)


def pack_complex(real, imag, bits):
    """Word with the real part in the low half, each part bits wide."""
    return to_unsigned(real, bits) | (to_unsigned(imag, bits) << bits)


def unpack_complex(word, bits):
    word = _as_int(word)
    mask = (1 << bits) - 1
    return from_unsigned(word & mask, bits), from_unsigned((word >> bits) & mask, bits)


def quantize(value, scale, bits):
    """Float to a signed bits-wide integer: round half up of value * scale, saturated."""
    scaled = np.floor(np.asarray(value, dtype=float) * scale + 0.5)
    if np.ndim(scaled) == 0:
        return saturate(int(scaled), bits)
    return saturate(scaled.astype(np.int64), bits)


def quantize_complex(value, scale, bits):
    value = np.asarray(value)
    return quantize(value.real, scale, bits), quantize(value.imag, scale, bits)
