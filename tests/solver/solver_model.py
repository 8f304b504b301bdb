"""Bit-exact model of the solver (rsd_eraloc, rsd_bm, rsd_chien) and an independent decoder."""

FIELD_POLY = 0x11D
EXP = [0] * 510
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    EXP[_power + 255] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY

PARITY = 10
POSITIONS = 64
ARRAY = 21


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        return 0
    return EXP[255 - LOG[a]]


def alpha(power):
    return EXP[power % 255]


def locator(position):
    return alpha(63 - position)


def syndromes(errors):
    """S_1..S_10 of an error vector given as {position: value}."""
    result = []
    for j in range(1, PARITY + 1):
        total = 0
        for position, value in errors.items():
            total ^= mul(value, alpha(j * (63 - position)))
        result.append(total)
    return result


def select(classes):
    """Base erasure selection: every flagged position, uncorrectable beyond 10.

    Beyond 10 the RTL still feeds the first 10 to the BM, whose result is then not used.
    """
    flagged = [p for p in range(POSITIONS) if classes[p] != 0]
    over = len(flagged) > PARITY
    return flagged, flagged[:PARITY], over


def rank(classes, limit):
    """Final erasure selection: beyond 10 flags, the limit's worth of the highest classes.

    Ties go to the lower position. The erasures come back in position order, and
    the RTL, which feeds them class by class, builds the same locator product.
    Classes 1 and 2 never occur.
    """
    flagged = [p for p in range(POSITIONS) if classes[p] != 0]
    if len(flagged) <= PARITY:
        return flagged, flagged, False
    order = sorted(flagged, key=lambda p: (-classes[p], p))
    return flagged, sorted(order[:limit]), True


def solve(synd, classes, limit=8, variant="base"):
    """The RTL's algorithm, step for step. Returns the error values and the status."""
    if variant == "final":
        flagged, erasures, ranked = rank(classes, limit)
        over = False
    else:
        flagged, erasures, over = select(classes)
        ranked = False

    # RiBM with the erasure steps first
    delta = list(synd) + [0] * (ARRAY - PARITY - 1) + [1]
    theta = list(delta)
    gamma = 1
    k = 0
    for r in range(PARITY):
        if r < len(erasures):
            x = locator(erasures[r])
            new = [delta[i + 1] ^ mul(x, delta[i]) for i in range(ARRAY - 1)]
            new.append(mul(x, delta[ARRAY - 1]))
            delta = new
            theta = list(new)
        else:
            d0 = delta[0]
            new = [mul(gamma, delta[i + 1]) ^ mul(d0, theta[i]) for i in range(ARRAY - 1)]
            new.append(mul(d0, theta[ARRAY - 1]))
            if d0 != 0 and k >= 0:
                theta = delta[1:] + [0]
                gamma = d0
                k = -k - 1
            else:
                k += 1
            delta = new
    omega = delta[0:PARITY]
    lam = delta[PARITY:ARRAY]
    degree = max(j for j in range(PARITY + 1) if lam[j] != 0)

    # Chien search and Forney
    values = [0] * POSITIONS
    roots = 0
    nonzero = 0
    for p in range(POSITIONS):
        xinv = p - 63
        even = 0
        odd = 0
        for j in range(PARITY + 1):
            term = mul(lam[j], alpha(j * xinv))
            if j % 2:
                odd ^= term
            else:
                even ^= term
        num = 0
        for i in range(PARITY):
            num ^= mul(omega[i], alpha((i + 11) * xinv))
        if even == odd:
            roots += 1
            values[p] = mul(num, inv(odd))
            if num != 0:
                nonzero += 1
    # The erasures plus the RiBM steps give the register length (PARITY + used - k) / 2,
    # and a locator of any other degree is a Berlekamp-Massey failure.
    used = len(erasures) if variant == "final" else len(flagged) % 16
    length_fail = 2 * degree + k != PARITY + used
    uncorr = over or length_fail or roots != degree or 2 * degree - used > PARITY
    return {
        "values": values,
        "uncorr": int(uncorr),
        "ncorr": 0 if uncorr else nonzero,
        "nerase": len(flagged),
        "ranked": int(ranked),
        "erasures": erasures,
        "degree": degree,
        "roots": roots,
        "length_fail": length_fail,
        "lambda": lam,
        "omega": omega,
    }


def _solve_linear(matrix, rhs):
    """Gaussian elimination over GF(2^8); None when singular."""
    size = len(matrix)
    rows = [list(matrix[i]) + [rhs[i]] for i in range(size)]
    for col in range(size):
        pivot = next((r for r in range(col, size) if rows[r][col] != 0), None)
        if pivot is None:
            return None
        rows[col], rows[pivot] = rows[pivot], rows[col]
        scale = inv(rows[col][col])
        rows[col] = [mul(v, scale) for v in rows[col]]
        for r in range(size):
            if r != col and rows[r][col] != 0:
                factor = rows[r][col]
                rows[r] = [rows[r][c] ^ mul(factor, rows[col][c]) for c in range(size + 1)]
    return [rows[i][size] for i in range(size)]


def pgz_decode(synd, erasures):
    """Peterson-Gorenstein-Zierler with erasures, then a Vandermonde solve and a syndrome check.

    Returns {position: value} or None when no codeword lies within the decoding bound.
    """
    e = len(erasures)
    if e > PARITY:
        return None
    gamma = [1]
    for p in erasures:
        x = locator(p)
        gamma = [(gamma[i] if i < len(gamma) else 0) ^ (mul(x, gamma[i - 1]) if i >= 1 else 0)
                 for i in range(len(gamma) + 1)]
    s = [None] + list(synd)
    forney = [None]
    for j in range(1, PARITY - e + 1):
        total = 0
        for i in range(e + 1):
            total ^= mul(gamma[i], s[j + e - i])
        forney.append(total)

    sigma = [1]
    for nu in range((PARITY - e) // 2, 0, -1):
        matrix = [[forney[a + b + 1] for b in range(nu)] for a in range(nu)]
        rhs = [forney[nu + a + 1] for a in range(nu)]
        solution = _solve_linear(matrix, rhs)
        if solution is not None:
            sigma = [1] + solution[::-1]
            break
    nu = len(sigma) - 1

    error_positions = []
    for p in range(POSITIONS):
        if p in erasures:
            continue
        xinv = p - 63
        total = 0
        for i, c in enumerate(sigma):
            total ^= mul(c, alpha(i * xinv))
        if total == 0:
            error_positions.append(p)
    if len(error_positions) != nu:
        return None

    support = list(erasures) + error_positions
    count = len(support)
    if count == 0:
        return {} if not any(synd) else None
    matrix = [[alpha(j * (63 - p)) for p in support] for j in range(1, count + 1)]
    values = _solve_linear(matrix, list(synd[:count]))
    if values is None:
        return None
    pattern = {p: v for p, v in zip(support, values)}
    if syndromes(pattern) != list(synd):
        return None
    return {p: v for p, v in pattern.items() if v != 0}
