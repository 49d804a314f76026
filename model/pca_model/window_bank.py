# Window bank model

MAX_WINDOWS = 128
MAX_SAMPLES = 2048


def windows(products, length, stride):
    """Return the windows of one pulse in finishing order.

    products holds the correlator results of the pulse's samples in index
    order. Window w covers samples w*stride to w*stride+length-1 and is
    produced only if its last sample is part of the pulse.
    """
    count = min(len(products), MAX_SAMPLES)
    results = []

    for position in range(MAX_WINDOWS):
        first = position * stride
        last = first + length - 1
        if last >= count:
            break

        # Sum the window
        sums = {"re": 0, "im": 0, "es": 0, "er": 0}
        for sample in products[first:last + 1]:
            for key in sums:
                sums[key] += sample[key]

        results.append({"position": position, **sums})

    return results
