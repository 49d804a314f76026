# Correlator model


def product(si, sq, ri, rq):
    """Return the sample times the conjugate reference, and both energies.

    si and sq are signed 12-bit, ri and rq signed 16-bit. Every result fits
    its word exactly, so nothing is rounded or saturated.
    """
    re = si * ri + sq * rq
    im = sq * ri - si * rq
    es = si * si + sq * sq
    er = ri * ri + rq * rq
    return {"re": re, "im": im, "es": es, "er": er}
