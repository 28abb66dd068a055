"""Register map: addresses, reset values and stored widths."""

IDENTIFIER = 0x5DBC
ACTIVE_OFFSET = 0x40

# address: (name, reset value, stored bits, signed)
SETTINGS = {
    0x01: ("control", 0x0001, 1, False),
    0x02: ("manual_translation", 0, 16, True),
    0x03: ("search_min", 0xFFE8, 16, True),
    0x04: ("strip_blocks", 2, 16, False),
    0x05: ("min_count", 8, 16, False),
    0x06: ("texture_min", 512, 16, False),
    0x07: ("confidence_min", 64, 16, False),
    0x08: ("near_pct", 5, 8, False),
    0x09: ("far_pct", 250, 8, False),
    0x0A: ("budget_near", 0xFFD8, 16, True),
    0x0B: ("budget_far", 60, 16, True),
    0x0C: ("edge_near", 0, 16, True),
    0x0D: ("cut_threshold", 96, 8, False),
}

STATUS = 0x20
WIDTH = 0x21
HEIGHT = 0x22
TRANSLATION = 0x23
ZOOM = 0x24
WINNERS = 0x25
NEAR = 0x26
FAR = 0x27
NEAR_LEFT = 0x28
NEAR_RIGHT = 0x29
FIELDS = 0x2A
CUTS = 0x2B
TARGET = 0x2C

STATUS_RESETS = {
    STATUS: 0, WIDTH: 0, HEIGHT: 0, TRANSLATION: 0, ZOOM: 0, WINNERS: 0,
    NEAR: 0x8000, FAR: 0x8000, NEAR_LEFT: 0x8000, NEAR_RIGHT: 0x8000,
    FIELDS: 0, CUTS: 0, TARGET: 0,
}

STICKY_MISMATCH = 1 << 0
STICKY_CLAMP = 1 << 3
STICKY_MASK = 0x000F


def word(value):
    return value & 0xFFFF


def signed(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def stored(address, value):
    _, _, bits, _ = SETTINGS[address]
    return value & ((1 << bits) - 1)


def setting_values(registers):
    """Setting values by name, signed ones sign-extended, from raw register words."""
    values = {}
    for address, (name, _, _, is_signed) in SETTINGS.items():
        raw = registers[address]
        values[name] = signed(raw) if is_signed else raw
    return values


def reset_settings():
    return {address: reset for address, (_, reset, _, _) in SETTINGS.items()}
