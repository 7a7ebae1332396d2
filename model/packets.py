from .track import Record

CONFIG_TYPE = 0x43
MEASUREMENT_TYPE = 0x4D
MEASUREMENT_PAYLOAD = 56
MAX_WRITES = 8
END_OF_PACKET = (0xFFFF, 0x00000000)
END_OF_LIST = (0xFFFF, 0xFFFFFFFF)
END_OF_RECORDS = (1 << 64) - 1


def crc16_ccitt_false(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


# CONFIGURATION PACKETS
def config_packet(writes):
    if not 1 <= len(writes) <= MAX_WRITES:
        raise ValueError("a configuration packet holds 1 to 8 writes")
    body = bytearray((CONFIG_TYPE, 6 * len(writes)))
    for address, data in writes:
        body += address.to_bytes(2, "big") + data.to_bytes(4, "big")
    return bytes(body + crc16_ccitt_false(body).to_bytes(2, "big"))


def parse_config_packet(packet):
    if len(packet) < 4 or packet[0] != CONFIG_TYPE:
        raise ValueError("not a configuration packet")
    length = packet[1]
    if length % 6 or not 6 <= length <= 48 or len(packet) != length + 4:
        raise ValueError("bad length")
    if crc16_ccitt_false(packet[:-2]) != int.from_bytes(packet[-2:], "big"):
        raise ValueError("bad CRC")
    return [(int.from_bytes(packet[i:i + 2], "big"), int.from_bytes(packet[i + 2:i + 6], "big"))
            for i in range(2, length + 2, 6)]


def write_writes_hex(path, packets):
    with open(path, "w") as out:
        for packet in packets:
            for address, data in list(packet) + [END_OF_PACKET]:
                out.write(f"{address:04X}{data:08X}\n")
        out.write(f"{END_OF_LIST[0]:04X}{END_OF_LIST[1]:08X}\n")


def read_writes_hex(path):
    packets, current = [], []
    with open(path) as source:
        for line in source:
            value = int(line, 16)
            address, data = value >> 32, value & 0xFFFFFFFF
            if (address, data) == END_OF_LIST:
                if current:
                    raise ValueError("write list ends inside a packet")
                return packets
            if (address, data) == END_OF_PACKET:
                packets.append(current)
                current = []
            else:
                current.append((address, data))
    raise ValueError("write list has no end line")


# RESULT RECORDS
def field(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = field(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_record(record):
    beat0 = ((int(record.first) << 63) | (field(record.slot, 3) << 60) | (field(record.prn, 6) << 54)
             | (field(record.block, 24) << 30) | (field(record.window, 16) << 14)
             | (field(record.fine, 8) << 6) | field(record.peak, 6))
    beat1 = (field(record.direct_code, 32) << 32) | field(record.translated_code, 32)
    beat2 = (field(record.direct_rate, 32) << 32) | field(record.translated_rate, 32)
    beat3 = ((field(record.peak_power, 32) << 32) | (field(record.translated_noise, 16) << 16)
             | field(record.direct_noise, 16))
    beat4 = (field(record.slips, 16) << 48) | field(record.prompt_power, 32)
    return [beat0, beat1, beat2, beat3, beat4]


def unpack_record(beats):
    beat0, beat1, beat2, beat3, beat4 = beats
    return Record(
        first=bool(beat0 >> 63), slot=(beat0 >> 60) & 7, prn=(beat0 >> 54) & 0x3F,
        block=(beat0 >> 30) & 0xFFFFFF, window=signed(beat0 >> 14, 16),
        fine=signed(beat0 >> 6, 8), peak=beat0 & 0x3F,
        direct_code=beat1 >> 32, translated_code=beat1 & 0xFFFFFFFF,
        direct_rate=beat2 >> 32, translated_rate=beat2 & 0xFFFFFFFF,
        peak_power=beat3 >> 32, translated_noise=(beat3 >> 16) & 0xFFFF,
        direct_noise=beat3 & 0xFFFF, slips=signed(beat4 >> 48, 16),
        prompt_power=beat4 & 0xFFFFFFFF)


def write_expect_hex(path, records):
    """records: (end block, partition, local slot, beats), in that order."""
    with open(path, "w") as out:
        for _, partition, _, beats in records:
            out.write(f"{partition:016X}\n")
            for beat in beats:
                out.write(f"{beat:016X}\n")
        out.write(f"{END_OF_RECORDS:016X}\n")


def read_expect_hex(path):
    with open(path) as source:
        values = [int(line, 16) for line in source if line.strip()]
    if not values or values[-1] != END_OF_RECORDS:
        raise ValueError("record list has no end line")
    values = values[:-1]
    if len(values) % 6:
        raise ValueError("record list is not a whole number of records")
    return [(values[i], values[i + 1:i + 6]) for i in range(0, len(values), 6)]


# MEASUREMENT PACKETS
def measurement_packet(beats, status0, status1):
    body = bytearray((MEASUREMENT_TYPE, MEASUREMENT_PAYLOAD))
    for word in list(beats) + [status0, status1]:
        body += word.to_bytes(8, "big")
    return bytes(body + crc16_ccitt_false(body).to_bytes(2, "big"))


def parse_measurement_packet(packet):
    if len(packet) != 60 or packet[0] != MEASUREMENT_TYPE or packet[1] != MEASUREMENT_PAYLOAD:
        raise ValueError("not a measurement packet")
    if crc16_ccitt_false(packet[:58]) != int.from_bytes(packet[58:], "big"):
        raise ValueError("bad CRC")
    words = [int.from_bytes(packet[i:i + 8], "big") for i in range(2, 58, 8)]
    return words[:5], words[5], words[6]
