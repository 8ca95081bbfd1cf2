// Plain longest-prefix reference

#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <functional>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <utility>
#include <vector>

namespace kpref {

// An IPv4 address sits in bits 127:96, as in the engine's key field.
struct Address {
    bool v6 = false;
    uint64_t high = 0;
    uint64_t low = 0;

    bool operator==(const Address& other) const {
        return v6 == other.v6 && high == other.high && low == other.low;
    }
};

struct Prefix {
    Address address;
    int length = 0;
};

struct Route {
    Prefix prefix;
    uint32_t next_hop = 0;
};

struct Update {
    bool remove = false;
    Route route;
};

struct Answer {
    bool found = false;
    uint32_t next_hop = 0;
    int length = 0;

    bool operator==(const Answer& other) const {
        return found == other.found && next_hop == other.next_hop && length == other.length;
    }
    bool operator!=(const Answer& other) const { return !(*this == other); }
};

class ParseError : public std::runtime_error {
public:
    using std::runtime_error::runtime_error;
};

int address_bits(bool v6);
Address mask(const Address& address, int length);
bool contains(const Prefix& prefix, const Address& address);
int bit(const Address& address, int index);

Address parse_address(const std::string& text);
Prefix parse_prefix(const std::string& text);
std::string format_address(const Address& address);
std::string format_prefix(const Prefix& prefix);

std::vector<Route> read_routes(const std::string& path);
std::vector<Address> read_keys(const std::string& path);
std::vector<Update> read_updates(const std::string& path);
Route parse_route_line(const std::string& line);

class Table {
public:
    void insert(const Route& route);
    bool erase(const Prefix& prefix);
    bool find(const Prefix& prefix, uint32_t& next_hop) const;
    Answer lookup(const Address& address) const;
    std::size_t size() const { return count_; }
    std::vector<Route> routes() const;

private:
    struct WordPair {
        uint64_t high;
        uint64_t low;
        bool operator==(const WordPair& other) const {
            return high == other.high && low == other.low;
        }
    };
    struct WordPairHash {
        std::size_t operator()(const WordPair& key) const {
            return std::hash<uint64_t>()(key.high * 0x9e3779b97f4a7c15ull ^ key.low);
        }
    };
    using LengthMap = std::unordered_map<WordPair, uint32_t, WordPairHash>;

    std::array<LengthMap, 33> v4_;
    std::array<LengthMap, 129> v6_;
    std::size_t count_ = 0;
};

}  // namespace kpref
