"""GPS L1 C/A code generator in the register convention of the chip's state word 2."""

CODE_LENGTH = 1023
REGISTER_MASK = 0x3FF

# G2 delay in chips per PRN (IS-GPS-200, PRN 1 to 37)
G2_DELAY = (
    5, 6, 7, 8, 17, 18, 139, 140, 141, 251,
    252, 254, 255, 256, 257, 258, 469, 470, 471, 472,
    473, 474, 509, 512, 513, 514, 515, 516, 859, 860,
    861, 862, 863, 950, 947, 948, 950,
)


def step_g1(g1):
    feedback = ((g1 >> 2) ^ (g1 >> 9)) & 1
    return ((g1 << 1) | feedback) & REGISTER_MASK


def step_g2(g2):
    feedback = ((g2 >> 1) ^ (g2 >> 2) ^ (g2 >> 5) ^ (g2 >> 7) ^ (g2 >> 8) ^ (g2 >> 9)) & 1
    return ((g2 << 1) | feedback) & REGISTER_MASK


def chip_value(g1, g2):
    return ((g1 ^ g2) >> 9) & 1


def _states(step):
    states = [REGISTER_MASK]
    for _ in range(CODE_LENGTH - 1):
        states.append(step(states[-1]))
    return states


G1_STATES = _states(step_g1)
G2_STATES = _states(step_g2)


def g2_delay(prn):
    if not 1 <= prn <= len(G2_DELAY):
        raise ValueError(f"PRN {prn} outside 1 to {len(G2_DELAY)}")
    return G2_DELAY[prn - 1]


def ca_state(prn, chip_index):
    """G1 and G2 registers whose last stages give chip `chip_index` of the PRN."""
    chip_index %= CODE_LENGTH
    return G1_STATES[chip_index], G2_STATES[(chip_index - g2_delay(prn)) % CODE_LENGTH]


def g2_initial_state(prn):
    return ca_state(prn, 0)[1]


def ca_code(prn):
    g1, g2 = ca_state(prn, 0)
    chips = []
    for _ in range(CODE_LENGTH):
        chips.append(chip_value(g1, g2))
        g1 = step_g1(g1)
        g2 = step_g2(g2)
    return chips
