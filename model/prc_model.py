# Jackdaw-PRC reference model

WORDS_PER_PAGE = 1024
BEATS_PER_PAGE = 128
WORDS_PER_BEAT = 8
WORDS_PER_LINE = 16
LINES_PER_PAGE = 64
BEAT_BITS = 256
LANES = 4
TABLE_INDICES = 128
CLASS_COUNT = 8
MAX_CODE_LENGTH = 12
DICT_MIN = 16
DICT_MAX = 32
DICT_DEFAULT = 24

CLASS_NAMES = ("zero", "sign4", "sign8", "sign16", "lowzero", "bytepair", "repbyte", "raw")
PAYLOAD_BITS = (0, 4, 8, 16, 16, 16, 8, 32)

ZERO, SIGN4, SIGN8, SIGN16, LOWZERO, BYTEPAIR, REPBYTE, RAW = range(CLASS_COUNT)


# Classes

def high_bits_equal(word, low):
    top = word >> low
    return top == 0 or top == (1 << (32 - low)) - 1


def classify(word):
    if word == 0:
        return ZERO
    if high_bits_equal(word, 3):
        return SIGN4
    if high_bits_equal(word, 7):
        return SIGN8
    if high_bits_equal(word, 15):
        return SIGN16
    if word & 0xFFFF == 0:
        return LOWZERO
    low_top = (word >> 7) & 0x1FF
    high_top = (word >> 23) & 0x1FF
    if low_top in (0, 0x1FF) and high_top in (0, 0x1FF):
        return BYTEPAIR
    byte = word & 0xFF
    if word == byte * 0x01010101:
        return REPBYTE
    return RAW


def payload(word, word_class):
    if word_class == ZERO:
        return 0
    if word_class == SIGN4:
        return word & 0xF
    if word_class in (SIGN8, REPBYTE):
        return word & 0xFF
    if word_class == SIGN16:
        return word & 0xFFFF
    if word_class == LOWZERO:
        return word >> 16
    if word_class == BYTEPAIR:
        return ((word >> 16) & 0xFF) << 8 | (word & 0xFF)
    return word


# Count table

def fold(word):
    return ((word & 0x7F) ^ ((word >> 7) & 0x7F) ^ ((word >> 14) & 0x7F)
            ^ ((word >> 21) & 0x7F) ^ (word >> 28))


class CountBank:
    def __init__(self):
        self.valid = [False] * TABLE_INDICES
        self.value = [0] * TABLE_INDICES
        self.count = [0] * TABLE_INDICES

    def update(self, word):
        index = fold(word)
        if not self.valid[index]:
            self.valid[index] = True
            self.value[index] = word
            self.count[index] = 1
            return "fill"
        if self.value[index] == word:
            self.count[index] += 1
            return "hit"
        if self.count[index] <= 1:
            self.value[index] = word
            self.count[index] = 1
            return "takeover"
        self.count[index] -= 1
        return "decrement"

    def scan(self, index):
        entry = (self.valid[index], self.value[index], self.count[index])
        self.valid[index] = False
        return entry

    def sram_word(self, index):
        return (int(self.valid[index]) << 43) | (self.count[index] << 32) | self.value[index]

    def is_clear(self):
        return not any(self.valid)


class CountTable:
    def __init__(self):
        self.banks = [CountBank() for _ in range(LANES)]

    def count_page(self, words):
        for position, word in enumerate(words):
            if word != 0:
                self.banks[position % LANES].update(word)

    def is_clear(self):
        return all(bank.is_clear() for bank in self.banks)


# Sorted list

def offer(sorted_list, value, count, dict_size):
    position = 0
    while position < len(sorted_list) and sorted_list[position][1] >= count:
        position += 1
    if position >= dict_size:
        return False
    sorted_list.insert(position, (value, count))
    if len(sorted_list) > dict_size:
        sorted_list.pop()
    return True


def scan_table(table, dict_size):
    sorted_list = []
    candidates = []
    for index in range(TABLE_INDICES):
        merged = {}
        for bank in table.banks:
            valid, value, count = bank.scan(index)
            if valid:
                merged[value] = merged.get(value, 0) + count
        for value, count in merged.items():
            if count >= 2:
                candidates.append((index, value, count))
                offer(sorted_list, value, count, dict_size)
    return sorted_list, candidates


# Weights

def symbol_weights(class_count, slots):
    weights = {}
    remaining = list(class_count)
    for slot, (value, count) in enumerate(slots):
        weights[CLASS_COUNT + slot] = count
        remaining[classify(value)] -= count
    for word_class in range(CLASS_COUNT):
        weights[word_class] = max(1, remaining[word_class])
    return weights


# Huffman code lengths

def tree_depths(weights):
    leaves = sorted(weights.items(), key=lambda item: (item[1], item[0]))
    leaf_count = len(leaves)
    leaf_weight = [weight for _, weight in leaves]
    node_weight = []
    node_children = []
    leaf_head = 0
    node_head = 0

    def pick():
        nonlocal leaf_head, node_head
        take_leaf = leaf_head < leaf_count and (
            node_head >= len(node_weight) or leaf_weight[leaf_head] <= node_weight[node_head])
        if take_leaf:
            leaf_head += 1
            return ("leaf", leaf_head - 1), leaf_weight[leaf_head - 1]
        node_head += 1
        return ("node", node_head - 1), node_weight[node_head - 1]

    for _ in range(leaf_count - 1):
        first, first_weight = pick()
        second, second_weight = pick()
        node_weight.append(first_weight + second_weight)
        node_children.append((first, second))

    # Walk down from the root, the last node made
    leaf_depth = [0] * leaf_count
    node_depth = [0] * len(node_weight)
    for node in range(len(node_weight) - 1, -1, -1):
        for kind, child in node_children[node]:
            if kind == "leaf":
                leaf_depth[child] = node_depth[node] + 1
            else:
                node_depth[child] = node_depth[node] + 1
    return {leaves[i][0]: leaf_depth[i] for i in range(leaf_count)}


def limited_lengths(weights):
    """Returns lengths, the number of halvings and the lengths before limiting."""
    first_lengths = tree_depths(weights)
    lengths = first_lengths
    halvings = 0
    current = dict(weights)
    while max(lengths.values()) > MAX_CODE_LENGTH:
        current = {symbol: (weight + 1) >> 1 for symbol, weight in current.items()}
        lengths = tree_depths(current)
        halvings += 1
    return lengths, halvings, first_lengths


# Canonical codes

def canonical_codes(length_list):
    bl_count = [0] * (MAX_CODE_LENGTH + 1)
    for length in length_list:
        if length:
            bl_count[length] += 1
    next_code = [0] * (MAX_CODE_LENGTH + 1)
    code = 0
    for length in range(1, MAX_CODE_LENGTH + 1):
        code = (code + bl_count[length - 1]) << 1
        next_code[length] = code
    codes = []
    for length in length_list:
        if length:
            codes.append(next_code[length])
            next_code[length] += 1
        else:
            codes.append(0)
    return codes


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Page formats

def beats_to_words(beats):
    words = []
    for beat in beats:
        for k in range(WORDS_PER_BEAT):
            words.append((beat >> (32 * k)) & 0xFFFFFFFF)
    return words


def words_to_beats(words):
    beats = []
    for b in range(len(words) // WORDS_PER_BEAT):
        beat = 0
        for k in range(WORDS_PER_BEAT):
            beat |= words[WORDS_PER_BEAT * b + k] << (32 * k)
        beats.append(beat)
    return beats


def header_beats(dict_size):
    return (header_bits(dict_size) + BEAT_BITS - 1) // BEAT_BITS


def header_bits(dict_size):
    return 64 + 4 * (dict_size + CLASS_COUNT) + 32 * dict_size + 16 * LINES_PER_PAGE


class BitWriter:
    def __init__(self):
        self.chunks = []
        self.position = 0

    def put(self, value, width):
        if width:
            self.chunks.append((self.position, value))
            self.position += width

    def value(self):
        result = 0
        for position, value in self.chunks:
            result |= value << position
        return result


# Encoder

def encode_word(word, slot_of_value, lengths, codes):
    """Returns (field, width), the field LSB first as it enters the stream."""
    if word != 0 and word in slot_of_value:
        symbol = CLASS_COUNT + slot_of_value[word]
        return reverse_bits(codes[symbol], lengths[symbol]), lengths[symbol]
    word_class = classify(word)
    code_field = reverse_bits(codes[word_class], lengths[word_class])
    width = lengths[word_class] + PAYLOAD_BITS[word_class]
    return code_field | (payload(word, word_class) << lengths[word_class]), width


def encode_page(page, page_number=0, dict_size=DICT_DEFAULT, table=None):
    """Encodes one page given as 1024 words or 128 beats.

    Returns (beats, L, details). A table passed in must be clear and is clear again on return.
    """
    if not DICT_MIN <= dict_size <= DICT_MAX:
        raise ValueError("dict_size %d outside %d..%d" % (dict_size, DICT_MIN, DICT_MAX))
    if not 0 <= page_number < (1 << 28):
        raise ValueError("page number needs 28 bits")
    if len(page) == BEATS_PER_PAGE:
        words = beats_to_words(page)
    elif len(page) == WORDS_PER_PAGE:
        words = list(page)
    else:
        raise ValueError("a page is 1024 words or 128 beats")

    # Classify and count
    classes = [classify(word) for word in words]
    class_count = [classes.count(c) for c in range(CLASS_COUNT)]
    if table is None:
        table = CountTable()
    if not table.is_clear():
        raise ValueError("count table not clear before the page")
    table.count_page(words)
    table_entries = [[(bank.valid[i], bank.value[i], bank.count[i]) for i in range(TABLE_INDICES)]
                     for bank in table.banks]

    # Scan and select
    slots, candidates = scan_table(table, dict_size)
    fill = len(slots)

    # Build the code
    weights = symbol_weights(class_count, slots)
    length_of, halvings, first_lengths = limited_lengths(weights)
    lengths = [length_of.get(symbol, 0) for symbol in range(CLASS_COUNT + dict_size)]
    codes = canonical_codes(lengths)
    dictionary = [value for value, _ in slots] + [0] * (dict_size - fill)

    # Encode the words
    slot_of_value = {value: slot for slot, (value, _) in enumerate(slots)}
    payload_writer = BitWriter()
    word_bits = []
    offsets = []
    for position, word in enumerate(words):
        if position % WORDS_PER_LINE == 0:
            offsets.append(payload_writer.position)
        field, width = encode_word(word, slot_of_value, lengths, codes)
        payload_writer.put(field, width)
        word_bits.append(width)
    payload_length = payload_writer.position

    # Assemble the header
    header = BitWriter()
    header.put(page_number | (dict_size << 28) | (payload_length << 34), 64)
    for length in lengths:
        header.put(length, 4)
    for value in dictionary:
        header.put(value, 32)
    for offset in offsets:
        header.put(offset, 16)
    header_count = header_beats(dict_size)

    # Cut the stream into beats
    stream = header.value() | (payload_writer.value() << (header_count * BEAT_BITS))
    payload_beats = (payload_length + BEAT_BITS - 1) // BEAT_BITS
    total_beats = header_count + payload_beats
    mask = (1 << BEAT_BITS) - 1
    beats = [(stream >> (BEAT_BITS * b)) & mask for b in range(total_beats)]

    details = {
        "words": words,
        "classes": classes,
        "class_count": class_count,
        "table": table_entries,
        "candidates": candidates,
        "slots": slots,
        "fill": fill,
        "weights": weights,
        "first_lengths": first_lengths,
        "halvings": halvings,
        "lengths": lengths,
        "codes": codes,
        "dictionary": dictionary,
        "offsets": offsets,
        "word_bits": word_bits,
        "header_beats": header_count,
        "payload_beats": payload_beats,
    }
    return beats, payload_length, details


# Count bank pipeline

def bank_pipeline(updates, read_register=False):
    """Runs one bank's update pipeline cycle by cycle and returns its final entries.

    updates holds one value (or None for an idle cycle) per cycle. A read issued in cycle t is
    compared in t+1 (t+2 with read_register), and the result is written from the update register
    in the next cycle. The compare forwards from the update register, then from the last write.
    A read and a write of one index on one edge give undefined data (None), as for the macro.
    """
    memory = [(False, 0, 0)] * TABLE_INDICES
    compare_delay = 2 if read_register else 1
    in_flight = []
    update_register = None
    last_write = None
    cycle = 0
    pending = list(updates)
    while pending or in_flight or update_register:
        # Issue the read of this cycle
        word = pending.pop(0) if pending else None
        if word is not None:
            index = fold(word)
            same_edge = update_register is not None and update_register[0] == index
            data = None if same_edge else memory[index]
            in_flight.append((cycle + compare_delay, word, index, data))

        # Compare, increment and forward
        next_update = None
        for due, word_value, index, data in in_flight:
            if due != cycle:
                continue
            if update_register is not None and update_register[0] == index:
                data = update_register[1]
            elif last_write is not None and last_write[0] == index:
                data = last_write[1]
            if data is None:
                raise RuntimeError("compare used undefined read data at index %d in cycle %d"
                                   % (index, cycle))
            valid, value, count = data
            if not valid:
                entry = (True, word_value, 1)
            elif value == word_value:
                entry = (True, value, count + 1)
            elif count <= 1:
                entry = (True, word_value, 1)
            else:
                entry = (True, value, count - 1)
            next_update = (index, entry)
        in_flight = [item for item in in_flight if item[0] != cycle]

        # Write on the clock edge
        if update_register is not None:
            memory[update_register[0]] = update_register[1]
        last_write = update_register
        update_register = next_update
        cycle += 1
    return memory
