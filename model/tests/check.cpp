// Model test harness

#include "check.hpp"

#include <algorithm>
#include <cstdarg>
#include <chrono>
#include <exception>

namespace kptest {

bool Harness::selected(const std::string& group) const {
    if (options_.only.empty()) return true;
    for (const std::string& name : options_.only)
        if (group.compare(0, name.size(), name) == 0) return true;
    return false;
}

void Harness::check(const std::string& name, bool ok, const std::string& detail) {
    if (ok) {
        ++passed_;
        std::printf("PASS %s: %s\n", name.c_str(), detail.c_str());
    } else {
        ++failed_;
        std::printf("FAIL %s: %s\n", name.c_str(), detail.c_str());
    }
    std::fflush(stdout);
}

void Harness::run(const std::string& group, const std::function<void()>& body, bool force) {
    if (!force && !selected(group)) return;
    std::printf("-- %s\n", group.c_str());
    std::fflush(stdout);
    auto start = std::chrono::steady_clock::now();
    try {
        body();
    } catch (const std::exception& error) {
        check(group, false, std::string("exception: ") + error.what());
    } catch (...) {
        check(group, false, "unknown exception");
    }
    std::chrono::duration<double> elapsed = std::chrono::steady_clock::now() - start;
    progress("%s took %.1f s", group.c_str(), elapsed.count());
}

void Harness::progress(const char* format, ...) {
    std::va_list arguments;
    va_start(arguments, format);
    std::printf("   ");
    std::vprintf(format, arguments);
    std::printf("\n");
    va_end(arguments);
    std::fflush(stdout);
}

int Harness::finish() {
    if (!options_.plant.empty()) std::printf("planted fault: %s\n", options_.plant.c_str());
    std::printf("%d passed, %d failed\n", passed_, failed_);
    return failed_ == 0 && passed_ > 0 ? 0 : 1;
}

kingpost::Key to_key(const kpref::Address& address) {
    kingpost::Key key;
    key.v6 = address.v6;
    for (int i = 0; i < 8; ++i) key.addr[i] = static_cast<uint8_t>(address.high >> (56 - 8 * i));
    for (int i = 0; i < 8; ++i) key.addr[8 + i] = static_cast<uint8_t>(address.low >> (56 - 8 * i));
    return key;
}

kingpost::Prefix to_prefix(const kpref::Prefix& prefix) {
    kingpost::Key key = to_key(prefix.address);
    kingpost::Prefix result;
    result.v6 = key.v6;
    result.addr = key.addr;
    result.len = prefix.length;
    return result;
}

kingpost::Route to_route(const kpref::Route& route) {
    kingpost::Route result;
    result.prefix = to_prefix(route.prefix);
    result.next_hop = static_cast<uint16_t>(route.next_hop);
    return result;
}

kingpost::Result expected(const kpref::Answer& answer) {
    kingpost::Result result;
    result.status = answer.found ? kingpost::kMatch : kingpost::kNoRoute;
    result.next_hop = answer.found ? static_cast<uint16_t>(answer.next_hop) : 0;
    result.prefix_len = answer.found ? static_cast<uint8_t>(answer.length) : 0;
    result.ecmp_member = 0;
    return result;
}

bool same_result(const kingpost::Result& a, const kingpost::Result& b) {
    return a.status == b.status && a.next_hop == b.next_hop && a.prefix_len == b.prefix_len &&
           a.ecmp_member == b.ecmp_member;
}

bool same_images(const kingpost::Images& a, const kingpost::Images& b) {
    if (a.direct != b.direct || a.sram != b.sram || a.root != b.root) return false;
    for (int stage = 0; stage < kingpost::kStages; ++stage)
        if (a.stage[stage] != b.stage[stage]) return false;
    return true;
}

std::string describe(const kingpost::Result& result) {
    static const char* names[] = {"match", "no route", "dropped", "error"};
    return std::string(result.status < 4 ? names[result.status] : "bad status") + " nh " +
           std::to_string(result.next_hop) + " len " + std::to_string(result.prefix_len) +
           " ecmp " + std::to_string(result.ecmp_member);
}

std::string describe(const kpref::Address& address) { return kpref::format_address(address); }

std::vector<std::string> route_texts(const std::vector<kingpost::Route>& routes) {
    std::vector<std::string> texts;
    for (const kingpost::Route& route : routes) {
        std::string text = route.prefix.v6 ? "6:" : "4:";
        for (uint8_t byte : route.prefix.addr) text += std::to_string(byte) + ".";
        text += "/" + std::to_string(route.prefix.len) + " " + std::to_string(route.next_hop) + " " +
                std::to_string(route.ecmp_size);
        texts.push_back(text);
    }
    std::sort(texts.begin(), texts.end());
    return texts;
}

kpref::Address last_inside(const kpref::Prefix& prefix) {
    kpref::Address last = prefix.address;
    int length = prefix.length;
    int bits = kpref::address_bits(last.v6);
    uint64_t high_bits = bits == 32 ? 0xffffffff00000000ull : ~0ull;
    if (length < 64) last.high |= high_bits & (length == 0 ? ~0ull : ~0ull >> length);
    if (bits == 128) last.low |= length <= 64 ? ~0ull : (length == 128 ? 0 : ~0ull >> (length - 64));
    return last;
}

kpref::Address step(const kpref::Address& address, int delta) {
    kpref::Address result = address;
    if (!address.v6) {
        uint32_t value = static_cast<uint32_t>(address.high >> 32) + static_cast<uint32_t>(delta);
        result.high = static_cast<uint64_t>(value) << 32;
        return result;
    }
    if (delta > 0) {
        result.low = address.low + 1;
        if (result.low == 0) ++result.high;
    } else {
        if (address.low == 0) --result.high;
        result.low = address.low - 1;
    }
    return result;
}

kpref::Address random_address(std::mt19937_64& random, bool v6) {
    kpref::Address address;
    address.v6 = v6;
    address.high = v6 ? random() : random() << 32;
    address.low = v6 ? random() : 0;
    return address;
}

kpref::Address random_inside(std::mt19937_64& random, const kpref::Prefix& prefix) {
    kpref::Address noise = random_address(random, prefix.address.v6);
    kpref::Address ones = last_inside(prefix);
    kpref::Address result = prefix.address;
    result.high |= noise.high & (ones.high ^ prefix.address.high);
    result.low |= noise.low & (ones.low ^ prefix.address.low);
    return result;
}

KeySource::KeySource(const std::vector<kpref::Route>& routes, bool v6, uint64_t seed)
    : v6_(v6), random_(seed) {
    for (const kpref::Route& route : routes)
        if (route.prefix.address.v6 == v6) prefixes_.push_back(route.prefix);
}

kpref::Address KeySource::next() {
    uint64_t pick = random_() % 100;
    if (pick < 30 || prefixes_.empty()) return random_address(random_, v6_);

    const kpref::Prefix& prefix = prefixes_[random_() % prefixes_.size()];
    if (pick < 75) return random_inside(random_, prefix);

    switch (random_() % 4) {
        case 0: return prefix.address;
        case 1: return last_inside(prefix);
        case 2: return step(prefix.address, -1);
        default: return step(last_inside(prefix), 1);
    }
}

}  // namespace kptest
