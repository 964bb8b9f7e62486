# Jackdaw-PRC stream decoder

CLASSES = 8
WORDS = 1024
LINES = 64
LINE_WORDS = 16
BEAT = 256
LONGEST = 12
PAYLOAD_WIDTH = (0, 4, 8, 16, 16, 16, 8, 32)


class DecodeError(Exception):
    pass


class BitReader:
    def __init__(self, stream, length):
        self.stream = stream
        self.length = length
        self.position = 0

    def take(self, width):
        if self.position + width > self.length:
            raise DecodeError("read past the end of the stream at bit %d" % self.position)
        value = (self.stream >> self.position) & ((1 << width) - 1)
        self.position += width
        return value


def sign_extend(value, width):
    if value >> (width - 1):
        value -= 1 << width
    return value & 0xFFFFFFFF


def expand(word_class, field):
    if word_class == 0:
        return 0
    if word_class == 1:
        return sign_extend(field, 4)
    if word_class == 2:
        return sign_extend(field, 8)
    if word_class == 3:
        return sign_extend(field, 16)
    if word_class == 4:
        return field << 16
    if word_class == 5:
        return (sign_extend(field >> 8, 8) & 0xFFFF) << 16 | (sign_extend(field & 0xFF, 8) & 0xFFFF)
    if word_class == 6:
        return field * 0x01010101
    return field


def first_class(word):
    """Smallest class whose payload rebuilds the word, so an encoder choosing later is caught."""
    for word_class in range(CLASSES):
        width = PAYLOAD_WIDTH[word_class]
        for field in candidate_fields(word, word_class):
            if field < (1 << width) and expand(word_class, field) == word:
                return word_class
    return CLASSES - 1


def candidate_fields(word, word_class):
    if word_class == 0:
        return [0]
    if word_class == 4:
        return [word >> 16]
    if word_class == 5:
        return [((word >> 16) & 0xFF) << 8 | (word & 0xFF)]
    return [word & ((1 << PAYLOAD_WIDTH[word_class]) - 1)]


def build_decode_table(lengths):
    """Maps (length, code) to symbol, rebuilt from the lengths alone."""
    used = [length for length in lengths if length]
    if len(used) < 2:
        raise DecodeError("fewer than two symbols have a code")
    if any(length > LONGEST for length in used):
        raise DecodeError("code length above %d" % LONGEST)
    kraft = sum(1 << (LONGEST - length) for length in used)
    if kraft != 1 << LONGEST:
        raise DecodeError("code lengths do not form a complete prefix code")
    table = {}
    code = 0
    for length in range(1, LONGEST + 1):
        for symbol, symbol_length in enumerate(lengths):
            if symbol_length == length:
                table[(length, code)] = symbol
                code += 1
        code <<= 1
    return table


def decode_stream(beats, dict_size=None):
    """Decodes one page stream. Returns (page_number, words, info) or raises DecodeError."""
    if not beats:
        raise DecodeError("empty stream")
    stream = 0
    for index, beat in enumerate(beats):
        if beat >> BEAT:
            raise DecodeError("beat %d wider than %d bits" % (index, BEAT))
        stream |= beat << (BEAT * index)
    reader = BitReader(stream, BEAT * len(beats))

    # Descriptor
    page_number = reader.take(28)
    size = reader.take(6)
    payload_length = reader.take(16)
    if reader.take(14):
        raise DecodeError("descriptor bits 63:50 not zero")
    if not 16 <= size <= 32:
        raise DecodeError("dictionary size %d outside 16..32" % size)
    if dict_size is not None and size != dict_size:
        raise DecodeError("dictionary size %d, expected %d" % (size, dict_size))
    header_length = 64 + 4 * (size + CLASSES) + 32 * size + 16 * LINES
    header_count = -(-header_length // BEAT)
    if len(beats) != header_count + -(-payload_length // BEAT):
        raise DecodeError("stream has %d beats, descriptor gives %d"
                          % (len(beats), header_count + -(-payload_length // BEAT)))

    # Lengths and dictionary
    lengths = [reader.take(4) for _ in range(size + CLASSES)]
    dictionary = [reader.take(32) for _ in range(size)]
    offsets = [reader.take(16) for _ in range(LINES)]
    if reader.take(header_count * BEAT - header_length):
        raise DecodeError("header padding not zero")
    if any(lengths[c] == 0 for c in range(CLASSES)):
        raise DecodeError("a class has no code")
    filled = [lengths[CLASSES + i] != 0 for i in range(size)]
    fill = sum(filled)
    if filled != [True] * fill + [False] * (size - fill):
        raise DecodeError("filled dictionary slots are not contiguous from slot 0")
    values = dictionary[:fill]
    if any(value == 0 for value in values) or len(set(values)) != fill:
        raise DecodeError("dictionary values zero or repeated")
    if any(dictionary[fill:]):
        raise DecodeError("an empty dictionary slot holds a value")
    table = build_decode_table(lengths)
    if offsets[0] != 0 or any(b < a for a, b in zip(offsets, offsets[1:])):
        raise DecodeError("line offsets not rising from zero")

    # Payload
    reader.position = header_count * BEAT
    reader.length = header_count * BEAT + payload_length
    start = reader.position
    words = []
    symbols = []
    for position in range(WORDS):
        if position % LINE_WORDS == 0:
            line = position // LINE_WORDS
            if reader.position - start != offsets[line]:
                raise DecodeError("line %d starts at bit %d, offset says %d"
                                  % (line, reader.position - start, offsets[line]))
        code = 0
        length = 0
        while (length, code) not in table:
            if length == LONGEST:
                raise DecodeError("no code matches at word %d" % position)
            code = (code << 1) | reader.take(1)
            length += 1
        symbol = table[(length, code)]
        if symbol >= CLASSES:
            word = dictionary[symbol - CLASSES]
        else:
            word = expand(symbol, reader.take(PAYLOAD_WIDTH[symbol]))
            if first_class(word) != symbol:
                raise DecodeError("word %d sent in class %d, belongs to class %d"
                                  % (position, symbol, first_class(word)))
            if word != 0 and word in values:
                raise DecodeError("word %d sent by class although it is in the dictionary" % position)
        words.append(word)
        symbols.append(symbol)
    if reader.position - start != payload_length:
        raise DecodeError("payload ends at bit %d, descriptor says %d"
                          % (reader.position - start, payload_length))
    if stream >> (header_count * BEAT + payload_length):
        raise DecodeError("padding after the payload not zero")

    info = {
        "dict_size": size,
        "payload_length": payload_length,
        "lengths": lengths,
        "dictionary": dictionary,
        "fill": fill,
        "offsets": offsets,
        "header_beats": header_count,
        "symbols": symbols,
    }
    return page_number, words, info
