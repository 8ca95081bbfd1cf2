// Plain longest-prefix reference

#include "lpm_reference.hpp"

#include <cctype>
#include <cstdio>
#include <fstream>
#include <sstream>

namespace kpref {

namespace {

std::string trim(const std::string& text) {
    std::size_t first = 0;
    while (first < text.size() && std::isspace(static_cast<unsigned char>(text[first]))) ++first;
    std::size_t last = text.size();
    while (last > first && std::isspace(static_cast<unsigned char>(text[last - 1]))) --last;
    return text.substr(first, last - first);
}

std::string strip_comment(const std::string& line) {
    return trim(line.substr(0, line.find('#')));
}

std::vector<std::string> split_words(const std::string& text) {
    std::istringstream stream(text);
    std::vector<std::string> words;
    std::string word;
    while (stream >> word) words.push_back(word);
    return words;
}

bool parse_decimal(const std::string& text, uint64_t limit, uint64_t& value) {
    if (text.empty() || text.size() > 10) return false;
    value = 0;
    for (char c : text) {
        if (c < '0' || c > '9') return false;
        value = value * 10 + static_cast<uint64_t>(c - '0');
    }
    return value <= limit;
}

bool parse_ipv4(const std::string& text, uint32_t& value) {
    std::vector<std::string> parts;
    std::size_t start = 0;
    while (true) {
        std::size_t dot = text.find('.', start);
        parts.push_back(text.substr(start, dot - start));
        if (dot == std::string::npos) break;
        start = dot + 1;
    }
    if (parts.size() != 4) return false;
    value = 0;
    for (const std::string& part : parts) {
        uint64_t octet;
        if (part.size() > 3 || !parse_decimal(part, 255, octet)) return false;
        value = (value << 8) | static_cast<uint32_t>(octet);
    }
    return true;
}

bool parse_group(const std::string& text, uint16_t& value) {
    if (text.empty() || text.size() > 4) return false;
    value = 0;
    for (char c : text) {
        if (!std::isxdigit(static_cast<unsigned char>(c))) return false;
        int digit = std::isdigit(static_cast<unsigned char>(c))
                        ? c - '0'
                        : std::tolower(static_cast<unsigned char>(c)) - 'a' + 10;
        value = static_cast<uint16_t>((value << 4) | digit);
    }
    return true;
}

// Parse one side of "::" into 16-bit groups, allowing a dotted quad last.
bool parse_groups(const std::string& text, bool allow_ipv4, std::vector<uint16_t>& groups) {
    groups.clear();
    if (text.empty()) return true;
    std::size_t start = 0;
    while (true) {
        std::size_t colon = text.find(':', start);
        std::string part = text.substr(start, colon - start);
        if (colon == std::string::npos && allow_ipv4 && part.find('.') != std::string::npos) {
            uint32_t quad;
            if (!parse_ipv4(part, quad)) return false;
            groups.push_back(static_cast<uint16_t>(quad >> 16));
            groups.push_back(static_cast<uint16_t>(quad));
            return true;
        }
        uint16_t group;
        if (!parse_group(part, group)) return false;
        groups.push_back(group);
        if (colon == std::string::npos) return true;
        start = colon + 1;
    }
}

bool parse_ipv6(const std::string& text, uint64_t& high, uint64_t& low) {
    std::vector<uint16_t> head;
    std::vector<uint16_t> tail;
    std::size_t gap = text.find("::");
    if (gap == std::string::npos) {
        if (!parse_groups(text, true, head) || head.size() != 8) return false;
    } else {
        if (text.find("::", gap + 1) != std::string::npos) return false;
        if (!parse_groups(text.substr(0, gap), false, head)) return false;
        if (!parse_groups(text.substr(gap + 2), true, tail)) return false;
        if (head.size() + tail.size() > 7) return false;
    }

    std::array<uint16_t, 8> groups{};
    for (std::size_t i = 0; i < head.size(); ++i) groups[i] = head[i];
    for (std::size_t i = 0; i < tail.size(); ++i) groups[8 - tail.size() + i] = tail[i];

    high = 0;
    low = 0;
    for (int i = 0; i < 4; ++i) high = (high << 16) | groups[i];
    for (int i = 4; i < 8; ++i) low = (low << 16) | groups[i];
    return true;
}

template <typename Parser>
auto read_lines(const std::string& path, Parser parser) {
    std::ifstream input(path);
    if (!input) throw ParseError(path + ": cannot open");
    std::vector<decltype(parser(std::string()))> items;
    std::string line;
    int number = 0;
    while (std::getline(input, line)) {
        ++number;
        std::string body = strip_comment(line);
        if (body.empty()) continue;
        try {
            items.push_back(parser(body));
        } catch (const ParseError& error) {
            throw ParseError(path + ":" + std::to_string(number) + ": " + error.what());
        }
    }
    return items;
}

}  // namespace

int address_bits(bool v6) { return v6 ? 128 : 32; }

Address mask(const Address& address, int length) {
    Address result = address;
    if (length <= 0) {
        result.high = 0;
        result.low = 0;
    } else if (length < 64) {
        result.high &= ~0ull << (64 - length);
        result.low = 0;
    } else if (length == 64) {
        result.low = 0;
    } else if (length < 128) {
        result.low &= ~0ull << (128 - length);
    }
    return result;
}

bool contains(const Prefix& prefix, const Address& address) {
    return prefix.address.v6 == address.v6 && mask(address, prefix.length) == prefix.address;
}

int bit(const Address& address, int index) {
    return index >= 64 ? static_cast<int>((address.high >> (index - 64)) & 1)
                       : static_cast<int>((address.low >> index) & 1);
}

Address parse_address(const std::string& text) {
    Address address;
    if (text.find(':') != std::string::npos) {
        address.v6 = true;
        if (!parse_ipv6(text, address.high, address.low))
            throw ParseError("bad IPv6 address '" + text + "'");
    } else {
        uint32_t value;
        if (!parse_ipv4(text, value)) throw ParseError("bad IPv4 address '" + text + "'");
        address.high = static_cast<uint64_t>(value) << 32;
    }
    return address;
}

Prefix parse_prefix(const std::string& text) {
    std::size_t slash = text.find('/');
    if (slash == std::string::npos) throw ParseError("missing prefix length in '" + text + "'");

    Prefix prefix;
    prefix.address = parse_address(text.substr(0, slash));
    uint64_t length;
    if (!parse_decimal(text.substr(slash + 1), address_bits(prefix.address.v6), length))
        throw ParseError("bad prefix length in '" + text + "'");
    prefix.length = static_cast<int>(length);

    // Refuse host bits rather than mask them, because a typo there would
    // otherwise route a different network without any warning.
    if (!(mask(prefix.address, prefix.length) == prefix.address))
        throw ParseError("host bits set in '" + text + "'");
    return prefix;
}

std::string format_address(const Address& address) {
    char text[64];
    if (!address.v6) {
        uint32_t value = static_cast<uint32_t>(address.high >> 32);
        std::snprintf(text, sizeof text, "%u.%u.%u.%u", value >> 24, (value >> 16) & 255,
                      (value >> 8) & 255, value & 255);
        return text;
    }

    std::array<unsigned, 8> groups;
    for (int i = 0; i < 4; ++i) groups[i] = static_cast<unsigned>((address.high >> (48 - 16 * i)) & 0xffff);
    for (int i = 0; i < 4; ++i) groups[4 + i] = static_cast<unsigned>((address.low >> (48 - 16 * i)) & 0xffff);

    // Find the longest run of zero groups to compress
    int best_start = -1;
    int best_length = 1;
    for (int i = 0; i < 8;) {
        if (groups[i] != 0) {
            ++i;
            continue;
        }
        int j = i;
        while (j < 8 && groups[j] == 0) ++j;
        if (j - i > best_length) {
            best_start = i;
            best_length = j - i;
        }
        i = j;
    }

    std::string result;
    for (int i = 0; i < 8; ++i) {
        if (i == best_start) {
            result += "::";
            i += best_length - 1;
            continue;
        }
        if (!result.empty() && result.back() != ':') result += ':';
        std::snprintf(text, sizeof text, "%x", groups[i]);
        result += text;
    }
    return result;
}

std::string format_prefix(const Prefix& prefix) {
    return format_address(prefix.address) + "/" + std::to_string(prefix.length);
}

Route parse_route_line(const std::string& line) {
    std::vector<std::string> words = split_words(strip_comment(line));
    if (words.size() != 2) throw ParseError("expected '<prefix>/<len> <next hop>'");

    Route route;
    route.prefix = parse_prefix(words[0]);
    uint64_t next_hop;
    if (!parse_decimal(words[1], 0xffff, next_hop)) throw ParseError("bad next hop '" + words[1] + "'");
    route.next_hop = static_cast<uint32_t>(next_hop);
    return route;
}

std::vector<Route> read_routes(const std::string& path) {
    return read_lines(path, [](const std::string& body) { return parse_route_line(body); });
}

std::vector<Address> read_keys(const std::string& path) {
    return read_lines(path, [](const std::string& body) {
        std::vector<std::string> words = split_words(body);
        if (words.size() != 1) throw ParseError("expected one address");
        return parse_address(words[0]);
    });
}

std::vector<Update> read_updates(const std::string& path) {
    return read_lines(path, [](const std::string& body) {
        std::vector<std::string> words = split_words(body);
        Update update;
        if (words.size() == 3 && words[0] == "add") {
            update.route = parse_route_line(words[1] + " " + words[2]);
        } else if (words.size() == 2 && words[0] == "del") {
            update.remove = true;
            update.route.prefix = parse_prefix(words[1]);
        } else {
            throw ParseError("expected 'add <prefix>/<len> <nh>' or 'del <prefix>/<len>'");
        }
        return update;
    });
}

void Table::insert(const Route& route) {
    LengthMap& map = route.prefix.address.v6 ? v6_[route.prefix.length] : v4_[route.prefix.length];
    auto inserted = map.insert_or_assign({route.prefix.address.high, route.prefix.address.low}, route.next_hop);
    if (inserted.second) ++count_;
}

bool Table::erase(const Prefix& prefix) {
    LengthMap& map = prefix.address.v6 ? v6_[prefix.length] : v4_[prefix.length];
    if (map.erase({prefix.address.high, prefix.address.low}) == 0) return false;
    --count_;
    return true;
}

bool Table::find(const Prefix& prefix, uint32_t& next_hop) const {
    const LengthMap& map = prefix.address.v6 ? v6_[prefix.length] : v4_[prefix.length];
    auto entry = map.find({prefix.address.high, prefix.address.low});
    if (entry == map.end()) return false;
    next_hop = entry->second;
    return true;
}

Answer Table::lookup(const Address& address) const {
    int bits = address_bits(address.v6);
    for (int length = bits; length >= 0; --length) {
        const LengthMap& map = address.v6 ? v6_[length] : v4_[length];
        if (map.empty()) continue;
        Address masked = mask(address, length);
        auto entry = map.find({masked.high, masked.low});
        if (entry != map.end()) return Answer{true, entry->second, length};
    }
    return Answer{};
}

std::vector<Route> Table::routes() const {
    std::vector<Route> result;
    for (int v6 = 0; v6 < 2; ++v6) {
        int bits = address_bits(v6);
        for (int length = 0; length <= bits; ++length) {
            const LengthMap& map = v6 ? v6_[length] : v4_[length];
            for (const auto& entry : map) {
                Route route;
                route.prefix.address = Address{v6 != 0, entry.first.high, entry.first.low};
                route.prefix.length = length;
                route.next_hop = entry.second;
                result.push_back(route);
            }
        }
    }
    return result;
}

}  // namespace kpref
