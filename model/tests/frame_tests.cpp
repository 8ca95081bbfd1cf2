// Link frame and SECDED tests

#include <array>

#include "check.hpp"

namespace kptest {

namespace {

// Plain bit field store, independent of the model's bit vector
template <int N>
struct Field {
    std::array<int, N> bit{};

    void set(int hi, int lo, uint64_t value) {
        for (int index = lo; index <= hi; ++index) bit[index] = static_cast<int>((value >> (index - lo)) & 1);
    }

    std::string hex() const {
        static const char digits[] = "0123456789abcdef";
        std::string text;
        for (int top = ((N + 3) / 4) * 4 - 1; top >= 0; top -= 4) {
            int digit = 0;
            for (int index = top; index > top - 4; --index) digit = digit * 2 + (index < N ? bit[index] : 0);
            text += digits[digit];
        }
        return text;
    }
};

template <int N>
uint8_t serial_crc(const Field<N>& field, int hi, int lo) {
    uint8_t crc = 0xff;
    for (int index = hi; index >= lo; --index) {
        int feedback = ((crc >> 7) & 1) ^ field.bit[index];
        crc = static_cast<uint8_t>(crc << 1);
        if (feedback) crc ^= 0x07;
    }
    return crc;
}

Field<80> key_word(int type, uint16_t tag, const kpref::Address& key, bool second) {
    Field<80> word;
    word.set(79, 78, static_cast<uint64_t>(type));
    if (type == kingpost::kKeyV4) {
        word.set(77, 66, tag);
        word.set(65, 34, key.high >> 32);
    } else if (!second) {
        word.set(77, 66, tag);
        word.set(65, 8, key.high >> 6);
    } else {
        word.set(77, 72, key.high & 0x3f);
        word.set(71, 8, key.low);
    }
    word.set(7, 0, serial_crc(word, 79, 8));
    return word;
}

uint64_t result_bits(const kingpost::TaggedResult& result) {
    return static_cast<uint64_t>(result.tag) << 29 | static_cast<uint64_t>(result.result.status) << 27 |
           static_cast<uint64_t>(result.result.next_hop) << 11 |
           static_cast<uint64_t>(result.result.prefix_len) << 3 | result.result.ecmp_member;
}

Field<224> frame_field(const kingpost::ResultFrame& frame) {
    Field<224> field;
    for (std::size_t slot = 0; slot < frame.results.size(); ++slot) {
        field.set(219 + static_cast<int>(slot), 219 + static_cast<int>(slot), 1);
        int top = 212 - 41 * static_cast<int>(slot);
        field.set(top, top - 40, result_bits(frame.results[slot]));
    }
    field.set(218, 218, frame.locked);
    field.set(217, 217, frame.retrain);
    field.set(216, 213, frame.epoch);
    field.set(7, 0, serial_crc(field, 223, 8));
    return field;
}

// Hamming positions from 3 upwards that are not powers of two
uint64_t secded(uint32_t data) {
    std::array<int, 29> position{};
    for (int index = 0, candidate = 3; index < 29; ++candidate)
        if (candidate & (candidate - 1)) position[index++] = candidate;

    uint64_t word = data;
    for (int check = 0; check < 6; ++check) {
        int value = 0;
        for (int index = 0; index < 29; ++index)
            if (((data >> index) & 1) && ((position[index] >> check) & 1)) value ^= 1;
        word |= static_cast<uint64_t>(value) << (29 + check);
    }
    int ones = 0;
    for (int index = 0; index < 35; ++index) ones += static_cast<int>((word >> index) & 1);
    return word | static_cast<uint64_t>(ones & 1) << 35;
}

bool same_tagged(const kingpost::TaggedResult& a, const kingpost::TaggedResult& b) {
    return a.tag == b.tag && same_result(a.result, b.result);
}

kingpost::TaggedResult random_result(std::mt19937_64& random) {
    kingpost::TaggedResult result;
    result.tag = static_cast<uint16_t>(random() & 0xfff);
    result.result.status = static_cast<uint8_t>(random() & 3);
    result.result.next_hop = static_cast<uint16_t>(random());
    result.result.prefix_len = static_cast<uint8_t>(random() % 129);
    result.result.ecmp_member = static_cast<uint8_t>(random() & 7);
    return result;
}

}  // namespace

std::vector<std::string> request_hex(uint16_t tag, const kpref::Address& key) {
    if (!key.v6) return {key_word(kingpost::kKeyV4, tag, key, false).hex()};
    return {key_word(kingpost::kKeyV6First, tag, key, false).hex(), key_word(kingpost::kKeyV6Second, tag, key, true).hex()};
}

std::string result_hex(uint16_t tag, const kingpost::Result& result) {
    kingpost::TaggedResult tagged;
    tagged.tag = tag;
    tagged.result = result;
    char text[16];
    std::snprintf(text, sizeof text, "%011llx", static_cast<unsigned long long>(result_bits(tagged)));
    return text;
}

void test_frames(Harness& harness) {
    std::mt19937_64 random(0x4b50);
    bool plant_vector = harness.planted("vector");

    // hand-computed vectors
    {
        kingpost::Bits<72> digits;
        const char* text = "123456789";
        for (int index = 0; index < 9; ++index) digits.set(71 - 8 * index, 64 - 8 * index, static_cast<uint8_t>(text[index]));
        uint8_t crc = kingpost::crc8(digits, 71, 0);
        uint8_t want = plant_vector ? 0xfa : 0xfb;
        harness.check("frame.crc_vector", crc == want,
                      "CRC-8 of \"123456789\" is " + std::to_string(crc) + ", hand value " + std::to_string(want));

        kingpost::Request v4;
        v4.tag = 0x5a5;
        v4.key = to_key(kpref::parse_address("192.0.2.1"));
        kingpost::Request v6;
        v6.tag = 0xabc;
        v6.key = to_key(kpref::parse_address("2001:db8::1"));
        std::vector<kingpost::KeyWord> v4_words = kingpost::encode_request(v4);
        std::vector<kingpost::KeyWord> v6_words = kingpost::encode_request(v6);
        bool same = v4_words.size() == 1 && v4_words[0].hex() == (plant_vector ? "56970000080400000030" : "56970000080400000031") &&
                    v6_words.size() == 2 && v6_words[0].hex() == "aaf0800436e000000068" &&
                    v6_words[1].hex() == "c0000000000000000126" &&
                    kingpost::encode_idle(false).hex() == "0000000000000000000f" &&
                    kingpost::encode_idle(true).hex() == "00000000000000000108";
        harness.check("frame.key_vector", same, "IPv4, IPv6 and idle words against hand-computed hex");

        kingpost::ResultFrame frame;
        frame.locked = true;
        frame.epoch = 5;
        kingpost::TaggedResult first;
        first.tag = 0x123;
        first.result.status = kingpost::kMatch;
        first.result.next_hop = 0x4567;
        first.result.prefix_len = 24;
        kingpost::TaggedResult second;
        second.tag = 0xfff;
        second.result.status = kingpost::kNoRoute;
        frame.results = {first, second};
        std::string got = kingpost::encode_frame(frame).hex();
        std::string frame_want = plant_vector ? "1ca24622b38c0fff40000000000000000000000000000000000000e5"
                                        : "1ca24622b38c0fff40000000000000000000000000000000000000e4";
        harness.check("frame.frame_vector", got == frame_want,
                      "two-result frame " + got);

        bool ecc = kingpost::secded_encode(0x1abcdef5) == (plant_vector ? 0x03abcdef5ull : 0x83abcdef5ull) &&
                   kingpost::secded_encode(0x00000001) == 0x860000001ull &&
                   kingpost::secded_encode(0x10000000) == 0x470000000ull &&
                   kingpost::secded_encode(0) == 0;
        harness.check("frame.secded_vector", ecc, "four SRAM words against hand-computed check bits");
    }

    // key words round trip
    {
        long bad = 0;
        std::string first;
        std::vector<kingpost::KeyWord> stream;
        std::vector<kingpost::Request> sent;
        for (int index = 0; index < 4000; ++index) {
            bool v6 = random() & 1;
            kpref::Address key = random_address(random, v6);
            kingpost::Request request;
            request.tag = static_cast<uint16_t>(random() & 0xfff);
            request.key = to_key(key);

            std::vector<Field<80>> want;
            if (v6) {
                want.push_back(key_word(kingpost::kKeyV6First, request.tag, key, false));
                want.push_back(key_word(kingpost::kKeyV6Second, request.tag, key, true));
            } else {
                want.push_back(key_word(kingpost::kKeyV4, request.tag, key, false));
            }
            if (harness.planted("keyword") && index == 100) want[0].bit[40] ^= 1;

            std::vector<kingpost::KeyWord> words = kingpost::encode_request(request);
            bool same = words.size() == want.size();
            for (std::size_t word = 0; same && word < words.size(); ++word)
                same = words[word].hex() == want[word].hex() && kingpost::key_word_crc_ok(words[word]) &&
                       kingpost::key_word_type(words[word]) == static_cast<int>(want[word].bit[79] * 2 + want[word].bit[78]);
            if (!same && bad++ == 0)
                first = describe(key) + " want " + want[0].hex() + " got " + (words.empty() ? "nothing" : words[0].hex());

            for (const kingpost::KeyWord& word : words) stream.push_back(word);
            if (random() % 4 == 0) stream.push_back(kingpost::encode_idle(random() & 1));
            sent.push_back(request);
        }
        harness.check("frame.key_encode", bad == 0, "4000 requests, " + std::to_string(bad) + " differ " + first);

        std::vector<kingpost::Request> received = kingpost::decode_requests(stream);
        if (harness.planted("decode")) sent.pop_back();
        bool same = received.size() == sent.size();
        for (std::size_t index = 0; same && index < sent.size(); ++index)
            same = received[index].tag == sent[index].tag && received[index].key.v6 == sent[index].key.v6 &&
                   received[index].key.addr == sent[index].key.addr;
        harness.check("frame.key_decode", same,
                      std::to_string(stream.size()) + " words decoded to " + std::to_string(received.size()) + " requests");

        // a flipped bit must fail the CRC
        long missed = 0;
        for (int index = 0; index < 2000; ++index) {
            kingpost::KeyWord word = stream[random() % stream.size()];
            int position = static_cast<int>(random() % 80);
            if (!harness.planted("errors")) word.set_bit(position, !word.bit(position));
            if (kingpost::key_word_crc_ok(word)) ++missed;
        }
        harness.check("frame.key_crc", missed == 0, "single-bit errors passed by the CRC: " + std::to_string(missed));
    }

    // training and idle words
    {
        bool same = true;
        for (int index = 0; index < 512; ++index) {
            std::string want(20, index % 8 == 0 ? 'f' : '0');
            if (harness.planted("training") && index == 8) want[0] = '0';
            same = same && kingpost::training_word(index).hex() == want;
        }
        harness.check("frame.training", same, "512 burst words, all ones every eighth word and zero otherwise");
    }

    // results and frames round trip
    {
        long bad = 0;
        for (int index = 0; index < 4000; ++index) {
            kingpost::TaggedResult result = random_result(random);
            uint64_t want = result_bits(result);
            if (harness.planted("result") && index == 5) want ^= 1ull << 30;
            uint64_t bits = kingpost::encode_result(result);
            if (bits != want || !same_tagged(kingpost::decode_result(bits), result)) ++bad;
        }
        harness.check("frame.result", bad == 0, "4000 results, " + std::to_string(bad) + " differ");

        long wrong = 0;
        long accepted_bad = 0;
        std::string first;
        for (int index = 0; index < 2000; ++index) {
            kingpost::ResultFrame frame;
            frame.locked = random() & 1;
            frame.retrain = random() & 1;
            frame.epoch = static_cast<uint8_t>(random() & 15);
            int count = static_cast<int>(random() % 6);
            for (int slot = 0; slot < count; ++slot) frame.results.push_back(random_result(random));

            Field<224> want = frame_field(frame);
            if (harness.planted("frame") && index == 9) want.bit[100] ^= 1;
            kingpost::ResultFrameBits bits = kingpost::encode_frame(frame);
            kingpost::ResultFrame back;
            bool ok = bits.hex() == want.hex() && kingpost::decode_frame(bits, back) &&
                      back.locked == frame.locked && back.retrain == frame.retrain && back.epoch == frame.epoch &&
                      back.results.size() == frame.results.size();
            for (std::size_t slot = 0; ok && slot < frame.results.size(); ++slot)
                ok = same_tagged(back.results[slot], frame.results[slot]);

            std::array<kingpost::ResultWord, 4> words = kingpost::frame_words(bits);
            ok = ok && words[0].hex() == want.hex().substr(0, 14) && words[3].hex() == want.hex().substr(42, 14) &&
                 kingpost::frame_from_words(words) == bits;
            if (!ok && wrong++ == 0) first = " want " + want.hex() + " got " + bits.hex();

            // a flipped bit or a gap in the mask must be refused
            kingpost::ResultFrameBits broken = bits;
            int position = static_cast<int>(random() % 224);
            if (!harness.planted("errors")) broken.set_bit(position, !broken.bit(position));
            if (kingpost::decode_frame(broken, back)) ++accepted_bad;
            if (count >= 1 && count <= 4) {
                Field<224> gap = frame_field(frame);
                gap.set(219 + count, 219 + count - 1, 2);
                gap.set(7, 0, serial_crc(gap, 223, 8));
                if (kingpost::decode_frame(kingpost::ResultFrameBits::from_hex(gap.hex()), back)) ++accepted_bad;
            }
        }
        harness.check("frame.frames", wrong == 0, "2000 frames, " + std::to_string(wrong) + " differ" + first);
        harness.check("frame.frame_errors", accepted_bad == 0,
                      "corrupted or gapped frames accepted: " + std::to_string(accepted_bad));
    }

    // SECDED encode, single-bit correction and double-bit detection
    {
        long encode_bad = 0;
        long single_bad = 0;
        long double_bad = 0;
        long doubles = 0;
        for (int index = 0; index < 400; ++index) {
            uint32_t data = static_cast<uint32_t>(random() & 0x1fffffff);
            uint64_t want = secded(data);
            if (harness.planted("secded") && index == 3) want ^= 1ull << 31;
            uint64_t word = kingpost::secded_encode(data);
            if (word != want) ++encode_bad;

            kingpost::SecdedResult clean = kingpost::secded_decode(word);
            if (clean.state != kingpost::SecdedResult::kClean || clean.data != data) ++single_bad;

            for (int first = 0; first < 36; ++first) {
                kingpost::SecdedResult fixed = kingpost::secded_decode(word ^ (1ull << first));
                uint32_t want_data = harness.planted("ecc") && first == 0 ? data ^ 1 : data;
                if (fixed.state != kingpost::SecdedResult::kCorrected || fixed.data != want_data) ++single_bad;
                if (index >= 40) continue;
                for (int second = first + 1; second < 36; ++second) {
                    ++doubles;
                    uint64_t broken = word ^ (1ull << first) ^ (harness.planted("ecc") ? 0 : 1ull << second);
                    if (kingpost::secded_decode(broken).state != kingpost::SecdedResult::kFatal) ++double_bad;
                }
            }
        }
        harness.check("frame.secded_encode", encode_bad == 0, "400 words, " + std::to_string(encode_bad) + " differ");
        harness.check("frame.secded_single", single_bad == 0,
                      "14,400 single-bit errors, " + std::to_string(single_bad) + " not corrected");
        harness.check("frame.secded_double", double_bad == 0,
                      std::to_string(doubles) + " double-bit errors, " + std::to_string(double_bad) + " not detected");

        // SRAM leaf layout
        long leaf_bad = 0;
        for (int index = 0; index < 1000; ++index) {
            kingpost::Leaf leaf;
            leaf.valid = random() & 1;
            leaf.next_hop = static_cast<uint16_t>(random());
            leaf.prefix_len = static_cast<uint8_t>(64 + random() % 17);
            leaf.ecmp_size = static_cast<uint8_t>(random() & 7);
            uint32_t want = static_cast<uint32_t>(leaf.valid) << 28 | static_cast<uint32_t>(leaf.next_hop) << 12 |
                            static_cast<uint32_t>(leaf.prefix_len) << 4 | static_cast<uint32_t>(leaf.ecmp_size) << 1;
            if (harness.planted("leaf") && index == 2) want ^= 1u << 28;
            uint32_t data = kingpost::encode_sram_leaf(leaf);
            kingpost::Leaf back = kingpost::decode_sram_leaf(data);

            // An invalid leaf only has to keep its valid bit clear.
            bool same = leaf.valid ? data == want && back.next_hop == leaf.next_hop &&
                                         back.prefix_len == leaf.prefix_len && back.ecmp_size == leaf.ecmp_size
                                   : (want >> 28) == 0 && (data >> 28) == 0;
            if (!same || back.valid != leaf.valid) ++leaf_bad;
        }
        harness.check("frame.sram_leaf", leaf_bad == 0, "1000 SRAM leaves, " + std::to_string(leaf_bad) + " differ");
    }
}

}  // namespace kptest
