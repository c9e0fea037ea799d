def serial_gold(init, length):
    x1 = [1] + [0] * 30
    x2 = [(init >> bit) & 1 for bit in range(31)]
    output = []
    for n in range(1600 + length):
        if n >= 1600:
            output.append(x1[n] ^ x2[n])
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return output


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def beat_value(tdata, stream, half):
    word = (tdata >> (256 * half + 32 * stream)) & 0xFFFF_FFFF
    return signed16(word), signed16(word >> 16)
