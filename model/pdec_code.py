import numpy as np

from pdec_model import CH_MAX, CH_MIN, CRC_LEN, interleave_positions

# CRC24C of 3GPP TS 38.212, section 5.1, written out again on purpose so that the
# encoder does not share the decoder's constant
CRC24C_POWERS = (24, 23, 21, 20, 17, 15, 13, 12, 8, 4, 2, 1, 0)

RNTI_BITS = 16
LLR_SCALE = 8.0


def polarization_weights(size):
    beta = 2.0 ** 0.25
    order = size.bit_length() - 1
    return [sum(beta ** bit for bit in range(order) if index >> bit & 1) for index in range(size)]


# the polarization weight (beta = 2^(1/4)) stands in for the reliability sequence of
# 3GPP TS 38.212, section 5.3.1.2, because the decoder takes the frozen set as input
# and never needs that table
def pw_frozen(size, k_total):
    weights = polarization_weights(size)
    ranked = sorted(range(size), key=lambda index: (weights[index], index), reverse=True)
    frozen = [1] * size
    for index in ranked[:k_total]:
        frozen[index] = 0
    return frozen


# parity bits p_0 to p_23 by long division
def crc24c(bits):
    poly = [0] * (CRC_LEN + 1)
    for power in CRC24C_POWERS:
        poly[CRC_LEN - power] = 1
    register = list(bits) + [0] * CRC_LEN
    for index in range(len(bits)):
        if register[index]:
            for offset in range(CRC_LEN + 1):
                register[index + offset] ^= poly[offset]
    return register[len(bits):]


# c_0 to c_K-1 with 24 leading ones in the CRC and the RNTI on p_8 to p_23
def attach_crc(payload, rnti):
    parity = crc24c([1] * CRC_LEN + list(payload))
    for index in range(RNTI_BITS):
        parity[8 + index] ^= (rnti >> (RNTI_BITS - 1 - index)) & 1
    return list(payload) + parity


def polar_encode(u_bits):
    x = np.array(u_bits, dtype=np.uint8)
    half = 1
    while half < len(x):
        view = x.reshape(-1, 2, half)
        view[:, 0, :] ^= view[:, 1, :]
        half *= 2
    return x


def encode(payload, rnti, frozen):
    c_bits = attach_crc(payload, rnti)
    k_total = len(c_bits)
    positions = interleave_positions(k_total)
    interleaved = [c_bits[position] for position in positions]
    info = [index for index, flag in enumerate(frozen) if not flag]
    if len(info) != k_total:
        raise ValueError("frozen set does not match K")
    u_bits = [0] * len(frozen)
    for index, bit in zip(info, interleaved):
        u_bits[index] = bit
    return polar_encode(u_bits)


def quantize(values):
    return [int(value) for value in np.clip(np.rint(values), CH_MIN, CH_MAX)]


def noiseless_llrs(x_bits):
    return quantize((1.0 - 2.0 * np.asarray(x_bits, dtype=float)) * CH_MAX)


# BPSK over AWGN at the given Es/N0
def awgn_llrs(x_bits, snr_db, rng):
    sigma = np.sqrt(0.5 / 10.0 ** (snr_db / 10.0))
    symbols = 1.0 - 2.0 * np.asarray(x_bits, dtype=float)
    received = symbols + sigma * rng.standard_normal(len(symbols))

    # scale down at low SNR so that the noise rarely clips
    return quantize(received * LLR_SCALE / max(sigma, 0.5))


def noise_llrs(size, rng, sigma=1.0):
    return quantize(sigma * LLR_SCALE * rng.standard_normal(size))
