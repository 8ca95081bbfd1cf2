// Entry, SRAM word and link codecs

#include "kingpost/model.hpp"

namespace kingpost {

namespace {

uint64_t field(uint64_t value, int hi, int lo) {
  return (value >> lo) & ((uint64_t(1) << (hi - lo + 1)) - 1);
}

bool odd_ones(uint64_t value) { return __builtin_popcountll(value) & 1; }

// Hamming position of each SRAM data bit: 3, 5, 6, 7, 9 and so on
std::array<int, 29> data_positions() {
  std::array<int, 29> positions{};
  int bit = 0;
  for (int position = 3; bit < 29; ++position)
    if (position & (position - 1)) positions[bit++] = position;
  return positions;
}

const std::array<int, 29> kDataPosition = data_positions();

int check_bits(uint32_t data) {
  int check = 0;
  for (int i = 0; i < 29; ++i)
    if ((data >> i) & 1) check ^= kDataPosition[i];
  return check;
}

}  // namespace

bool operator==(const Leaf& a, const Leaf& b) {
  if (!a.valid && !b.valid) return true;
  return a.valid == b.valid && a.next_hop == b.next_hop && a.prefix_len == b.prefix_len &&
         a.ecmp_size == b.ecmp_size;
}

bool operator!=(const Leaf& a, const Leaf& b) { return !(a == b); }

bool operator==(const TableWrite& a, const TableWrite& b) {
  return a.target == b.target && a.publish == b.publish && a.addr == b.addr && a.data == b.data;
}

// Table entries

uint64_t with_parity(uint64_t value) {
  value &= ~uint64_t(1);
  return value | (odd_ones(value) ? 1 : 0);
}

bool parity_ok(uint64_t value) { return !odd_ones(value); }

uint32_t encode_direct(bool valid, int stage, int address) {
  if (!valid) return 0;
  uint64_t value = (uint64_t(1) << 17) | (uint64_t(stage & 15) << 13) | (uint64_t(address & 4095) << 1);
  return uint32_t(with_parity(value));
}

uint64_t encode_leaf(const Leaf& leaf, bool guard, int guard_nibble) {
  uint64_t value = 0;
  if (leaf.valid)
    value = (uint64_t(1) << 33) | (uint64_t(leaf.next_hop) << 17) | (uint64_t(leaf.prefix_len) << 9) |
            (uint64_t(leaf.ecmp_size & 7) << 6);
  if (guard) value |= (uint64_t(1) << 5) | (uint64_t(guard_nibble & 15) << 1);
  return with_parity(value);
}

uint64_t encode_pointer(bool bitmap_format, bool inherit, uint16_t bitmap, int child_stage,
                        int child_base) {
  uint64_t value = (uint64_t(1) << 35) | (uint64_t(bitmap_format) << 34) | (uint64_t(inherit) << 33) |
                   (uint64_t(bitmap) << 17) | (uint64_t(child_stage & 15) << 13) |
                   (uint64_t(child_base & 4095) << 1);
  return with_parity(value);
}

uint64_t encode_tail(uint32_t sram_base, int stride) {
  uint64_t value = (uint64_t(1) << 34) | (uint64_t(sram_base & 0x7ffff) << 15) |
                   (uint64_t((stride - 1) & 15) << 11);
  return with_parity(value);
}

Entry decode_entry(uint64_t value) {
  Entry entry;
  if (field(value, 35, 35)) {
    entry.kind = Entry::kPointer;
    entry.bitmap_format = field(value, 34, 34);
    entry.inherit = field(value, 33, 33);
    entry.bitmap = uint16_t(field(value, 32, 17));
    entry.child_stage = int(field(value, 16, 13));
    entry.child_base = int(field(value, 12, 1));
  } else if (field(value, 34, 34)) {
    entry.kind = field(value, 10, 1) ? Entry::kBad : Entry::kTail;
    entry.sram_base = uint32_t(field(value, 33, 15));
    entry.stride = int(field(value, 14, 11)) + 1;
  } else {
    entry.kind = Entry::kLeaf;
    entry.leaf.valid = field(value, 33, 33);
    entry.leaf.next_hop = uint16_t(field(value, 32, 17));
    entry.leaf.prefix_len = uint8_t(field(value, 16, 9));
    entry.leaf.ecmp_size = uint8_t(field(value, 8, 6));
    entry.guard = field(value, 5, 5);
    entry.guard_nibble = int(field(value, 4, 1));
  }
  return entry;
}

// SRAM words

uint32_t encode_sram_leaf(const Leaf& leaf) {
  if (!leaf.valid) return 0;
  return (uint32_t(1) << 28) | (uint32_t(leaf.next_hop) << 12) | (uint32_t(leaf.prefix_len) << 4) |
         (uint32_t(leaf.ecmp_size & 7) << 1);
}

Leaf decode_sram_leaf(uint32_t data) {
  Leaf leaf;
  leaf.valid = (data >> 28) & 1;
  leaf.next_hop = uint16_t((data >> 12) & 0xffff);
  leaf.prefix_len = uint8_t((data >> 4) & 0xff);
  leaf.ecmp_size = uint8_t((data >> 1) & 7);
  return leaf;
}

uint64_t secded_encode(uint32_t data) {
  data &= 0x1fffffff;
  uint64_t word = uint64_t(data) | (uint64_t(check_bits(data)) << 29);
  return word | (uint64_t(odd_ones(word)) << 35);
}

SecdedResult secded_decode(uint64_t word) {
  SecdedResult result;
  uint32_t data = uint32_t(field(word, 28, 0));
  int syndrome = check_bits(data) ^ int(field(word, 34, 29));
  bool odd = odd_ones(field(word, 35, 0));
  result.data = data;
  if (syndrome == 0 && !odd) return result;
  if (!odd) {
    result.state = SecdedResult::kFatal;
    return result;
  }

  // Correct a single error. A syndrome of zero or a power of two points at a
  // check bit, and one that names no position is uncorrectable.
  result.state = SecdedResult::kCorrected;
  if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) return result;
  for (int i = 0; i < 29; ++i)
    if (kDataPosition[i] == syndrome) {
      result.data = data ^ (uint32_t(1) << i);
      return result;
    }
  result.state = SecdedResult::kFatal;
  return result;
}

// Table commands

uint64_t encode_command(const TableWrite& write) {
  uint64_t first = (uint64_t(write.target & 15) << 28) | (uint64_t(write.publish) << 27) |
                   (field(write.data, 35, 32) << 20) | (write.addr & 0xfffff);
  return (first << 32) | field(write.data, 31, 0);
}

TableWrite decode_command(uint64_t words) {
  TableWrite write;
  write.target = uint8_t(field(words, 63, 60));
  write.publish = field(words, 59, 59);
  write.addr = uint32_t(field(words, 51, 32));
  write.data = (field(words, 55, 52) << 32) | field(words, 31, 0);
  return write;
}

// Key link

uint8_t crc8_update(uint8_t crc, bool bit) {
  bool feedback = ((crc >> 7) & 1) ^ bit;
  crc = uint8_t(crc << 1);
  return feedback ? uint8_t(crc ^ 0x07) : crc;
}

namespace {

void seal_key_word(KeyWord& word) { word.set(7, 0, crc8(word, 79, 8)); }

uint64_t key_bits(const Key& key, int hi, int lo) {
  uint64_t value = 0;
  for (int i = hi; i >= lo; --i) {
    int index = 127 - i;
    value = (value << 1) | ((key.addr[index / 8] >> (7 - index % 8)) & 1);
  }
  return value;
}

void set_key_bits(Key& key, int hi, int lo, uint64_t value) {
  for (int i = lo; i <= hi; ++i) {
    int index = 127 - i;
    uint8_t mask = uint8_t(1 << (7 - index % 8));
    if ((value >> (i - lo)) & 1) key.addr[index / 8] |= mask;
    else key.addr[index / 8] &= uint8_t(~mask);
  }
}

}  // namespace

std::vector<KeyWord> encode_request(const Request& request) {
  std::vector<KeyWord> words;
  KeyWord first;
  first.set(77, 66, request.tag & 0xfff);
  if (!request.key.v6) {
    first.set(79, 78, kKeyV4);
    first.set(65, 34, key_bits(request.key, 127, 96));
    seal_key_word(first);
    words.push_back(first);
    return words;
  }
  first.set(79, 78, kKeyV6First);
  first.set(65, 8, key_bits(request.key, 127, 70));
  seal_key_word(first);
  KeyWord second;
  second.set(79, 78, kKeyV6Second);
  second.set(77, 14, key_bits(request.key, 69, 6));
  second.set(13, 8, key_bits(request.key, 5, 0));
  seal_key_word(second);
  words.push_back(first);
  words.push_back(second);
  return words;
}

KeyWord encode_idle(bool retrain) {
  KeyWord word;
  word.set_bit(8, retrain);
  seal_key_word(word);
  return word;
}

KeyWord training_word(int index) {
  KeyWord word;
  if (index % 8 == 0) {
    word.set(63, 0, ~uint64_t(0));
    word.set(79, 64, 0xffff);
  }
  return word;
}

bool key_word_crc_ok(const KeyWord& word) { return crc8(word, 79, 8) == word.get(7, 0); }

int key_word_type(const KeyWord& word) { return int(word.get(79, 78)); }

std::vector<Request> decode_requests(const std::vector<KeyWord>& words) {
  std::vector<Request> requests;
  for (size_t i = 0; i < words.size(); ++i) {
    const KeyWord& word = words[i];
    if (!key_word_crc_ok(word)) throw BuildError("key word " + std::to_string(i) + " fails its CRC");
    int type = key_word_type(word);
    if (type == kKeyIdle) continue;
    if (type == kKeyV6Second)
      throw BuildError("key word " + std::to_string(i) + " is a second IPv6 word with no first");
    Request request;
    request.tag = uint16_t(word.get(77, 66));
    if (type == kKeyV4) {
      request.key.v6 = false;
      set_key_bits(request.key, 127, 96, word.get(65, 34));
      requests.push_back(request);
      continue;
    }
    if (i + 1 >= words.size() || key_word_type(words[i + 1]) != kKeyV6Second || !key_word_crc_ok(words[i + 1]))
      throw BuildError("key word " + std::to_string(i) + " is an IPv6 first word with no good second");
    const KeyWord& second = words[++i];
    request.key.v6 = true;
    set_key_bits(request.key, 127, 70, word.get(65, 8));
    set_key_bits(request.key, 69, 6, second.get(77, 14));
    set_key_bits(request.key, 5, 0, second.get(13, 8));
    requests.push_back(request);
  }
  return requests;
}

// Result link

uint64_t encode_result(const TaggedResult& result) {
  return (uint64_t(result.tag & 0xfff) << 29) | (uint64_t(result.result.status & 3) << 27) |
         (uint64_t(result.result.next_hop) << 11) | (uint64_t(result.result.prefix_len) << 3) |
         uint64_t(result.result.ecmp_member & 7);
}

TaggedResult decode_result(uint64_t bits) {
  TaggedResult result;
  result.tag = uint16_t(field(bits, 40, 29));
  result.result.status = uint8_t(field(bits, 28, 27));
  result.result.next_hop = uint16_t(field(bits, 26, 11));
  result.result.prefix_len = uint8_t(field(bits, 10, 3));
  result.result.ecmp_member = uint8_t(field(bits, 2, 0));
  return result;
}

ResultFrameBits encode_frame(const ResultFrame& frame) {
  if (frame.results.size() > 5) throw BuildError("a result frame holds at most 5 results");
  ResultFrameBits bits;
  for (size_t i = 0; i < frame.results.size(); ++i) {
    bits.set_bit(219 + int(i), true);
    int lo = 172 - 41 * int(i);
    bits.set(lo + 40, lo, encode_result(frame.results[i]));
  }
  bits.set_bit(218, frame.locked);
  bits.set_bit(217, frame.retrain);
  bits.set(216, 213, frame.epoch & 15);
  bits.set(7, 0, crc8(bits, 223, 8));
  return bits;
}

bool decode_frame(const ResultFrameBits& bits, ResultFrame& frame) {
  if (crc8(bits, 223, 8) != bits.get(7, 0)) return false;
  int mask = int(bits.get(223, 219));
  if (mask & (mask + 1)) return false;
  frame = ResultFrame();
  frame.locked = bits.bit(218);
  frame.retrain = bits.bit(217);
  frame.epoch = uint8_t(bits.get(216, 213));
  for (int i = 0; i < 5 && ((mask >> i) & 1); ++i) {
    int lo = 172 - 41 * i;
    frame.results.push_back(decode_result(bits.get(lo + 40, lo)));
  }
  return true;
}

std::array<ResultWord, 4> frame_words(const ResultFrameBits& bits) {
  std::array<ResultWord, 4> words;
  for (int w = 0; w < 4; ++w) {
    int lo = 168 - 56 * w;
    for (int i = 0; i < 56; ++i) words[w].set_bit(i, bits.bit(lo + i));
  }
  return words;
}

ResultFrameBits frame_from_words(const std::array<ResultWord, 4>& words) {
  ResultFrameBits bits;
  for (int w = 0; w < 4; ++w) {
    int lo = 168 - 56 * w;
    for (int i = 0; i < 56; ++i) bits.set_bit(lo + i, words[w].bit(i));
  }
  return bits;
}

}  // namespace kingpost
