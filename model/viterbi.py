# ============================================================================
# viterbi.py : rate-1/2 K=3 convolutional code, generators 5 and 7
# ============================================================================

STATES = 4


def next_state(state, bit):
    # state = 2 b[n-1] + b[n-2]
    return 2 * bit + (state >> 1)


def outputs(state, bit):
    previous1 = state >> 1
    previous2 = state & 1
    return bit ^ previous2, bit ^ previous1 ^ previous2


def encode(bits):
    """Encodes bits followed by two zero tail bits into (c0, c1) pairs."""
    state = 0
    pairs = []
    for bit in list(bits) + [0, 0]:
        pairs.append(outputs(state, bit))
        state = next_state(state, bit)
    return pairs


def decode(soft_pairs):
    """Decodes (L0, L1) soft pairs, positive for a coded 1, ending in state 0.

    Returns the data bits without the two tail bits.
    """
    very_low = -(1 << 60)
    metric = [0, very_low, very_low, very_low]
    history = []
    for soft0, soft1 in soft_pairs:
        new_metric = [very_low] * STATES
        choice = [0] * STATES
        for state in range(STATES):
            bit = state >> 1
            candidates = []
            for previous in (2 * (state & 1), 2 * (state & 1) + 1):
                c0, c1 = outputs(previous, bit)
                branch = (soft0 if c0 else -soft0) + (soft1 if c1 else -soft1)
                candidates.append((metric[previous] + branch, previous))

            # Equal metrics keep the lower predecessor state
            if candidates[1][0] > candidates[0][0]:
                new_metric[state], choice[state] = candidates[1]
            else:
                new_metric[state], choice[state] = candidates[0]
        metric = new_metric
        history.append(choice)

    state = 0
    bits = []
    for choice in reversed(history):
        bits.append(state >> 1)
        state = choice[state]
    bits.reverse()
    return bits[:-2]
