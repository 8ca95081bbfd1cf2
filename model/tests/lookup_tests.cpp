// Lookup, load and capacity tests

#include <algorithm>

#include "check.hpp"

namespace kptest {

namespace {

kpref::Answer scan(const std::vector<kpref::Route>& routes, const kpref::Address& address) {
    kpref::Answer best;
    for (const kpref::Route& route : routes) {
        if (!kpref::contains(route.prefix, address)) continue;
        if (!best.found || route.prefix.length > best.length)
            best = kpref::Answer{true, route.next_hop, route.prefix.length};
    }
    return best;
}

}  // namespace

void test_reference(Harness& harness, std::vector<Pair>& pairs) {
    for (Pair& pair : pairs) {
        std::string name = "reference.self." + pair.name;
        std::vector<kpref::Route> routes = pair.routes;
        long count = pair.name.compare(0, 2, "ci") == 0 ? 20000 : 2000;
        long bad = 0;
        std::string first;

        // compare the hash lookup with a linear scan
        KeySource v4(routes, false, 101);
        KeySource v6(routes, true, 102);
        for (long index = 0; index < count; ++index) {
            kpref::Address address = index % 2 ? v6.next() : v4.next();
            kpref::Answer want = scan(routes, address);
            if (harness.planted("self") && index == 7) want.next_hop ^= 1;
            kpref::Answer got = pair.reference.lookup(address);
            if (got != want && bad++ == 0)
                first = describe(address) + " scan nh " + std::to_string(want.next_hop) + " len " +
                        std::to_string(want.length) + ", table nh " + std::to_string(got.next_hop) +
                        " len " + std::to_string(got.length);
        }
        harness.check(name, bad == 0,
                      std::to_string(count) + " keys, " + std::to_string(bad) + " differ " + first);
    }
}

void test_parsing(Harness& harness, std::vector<Pair>& pairs) {
    for (Pair& pair : pairs) {
        for (const std::string& file : pair.files) {
            std::string path = harness.options().cases + "/" + file;
            std::vector<kingpost::Route> ours;
            for (const kpref::Route& route : kpref::read_routes(path)) ours.push_back(to_route(route));
            if (harness.planted("parse") && !ours.empty()) ours.pop_back();

            std::vector<kingpost::Route> theirs = kingpost::read_routes_file(path);
            std::vector<std::string> want = route_texts(ours);
            std::vector<std::string> got = route_texts(theirs);
            harness.check("parse." + file, want == got,
                          std::to_string(got.size()) + " routes read by the model, " +
                              std::to_string(want.size()) + " by the reference");
        }
    }

    // key files read the same way
    for (const char* file : {"ci_mixed.keys", "ci_bank.keys", "ci_tail.keys"}) {
        std::string path = harness.options().cases + "/" + file;
        std::vector<kpref::Address> ours = kpref::read_keys(path);
        if (harness.planted("parse")) ours.pop_back();
        std::vector<kingpost::Key> theirs = kingpost::read_keys_file(path);
        bool same = ours.size() == theirs.size();
        for (std::size_t index = 0; same && index < ours.size(); ++index) {
            kingpost::Key key = to_key(ours[index]);
            same = key.v6 == theirs[index].v6 && key.addr == theirs[index].addr;
        }
        harness.check(std::string("parse.") + file, same, std::to_string(theirs.size()) + " keys");
    }
}

void test_load(Harness& harness, Pair& pair) {
    std::string name = "load." + pair.name;
    std::vector<kingpost::Route> routes;
    for (const kpref::Route& route : pair.routes) routes.push_back(to_route(route));

    // load, then replay the writes from the all-zero state
    std::vector<kingpost::TableWrite> writes = pair.table.load(routes);
    pair.images = kingpost::Images();
    for (const kingpost::TableWrite& write : writes) kingpost::apply(pair.images, write);
    if (harness.planted("load")) pair.images.direct[0] ^= 1;
    pair.loaded = true;
    harness.progress("%s: %zu routes loaded with %zu writes", pair.name.c_str(), routes.size(),
                     writes.size());

    harness.check(name + ".replay", same_images(pair.images, pair.table.images()),
                  "writes from the zero state give the table's own images");
    kingpost::Images built = kingpost::build(routes);
    if (harness.planted("build")) built.root[1] ^= 1;
    harness.check(name + ".build", same_images(built, pair.table.images()),
                  "build() gives the same images as a load");
    std::size_t held = pair.table.routes().size() + (harness.planted("held") ? 1 : 0);
    harness.check(name + ".routes", held == routes.size(),
                  std::to_string(held) + " routes held");
}

void test_lookup(Harness& harness, Pair& pair) {
    if (!pair.loaded) throw std::runtime_error(pair.name + " tables did not load");
    kingpost::Images images = pair.images;

    // Flip one bit of a stage entry that lookups read, so the walk sees a
    // parity error instead of the route.
    if (harness.planted("image")) {
        for (auto& stage : images.stage) {
            auto entry = std::find_if(stage.begin(), stage.end(), [](uint64_t value) { return value != 0; });
            if (entry != stage.end()) {
                *entry ^= 1ull << 20;
                break;
            }
        }
    }

    for (int v6 = 0; v6 < 2; ++v6) {
        std::string family = v6 ? "v6" : "v4";
        std::string name = "lookup." + pair.name + "_" + family;
        KeySource source(pair.routes, v6 != 0, 0x6b70 + static_cast<uint64_t>(v6));
        long count = harness.options().keys;
        if (pair.name.compare(0, 2, "ci") == 0) count = std::min(count, 200000L);
        long bad = 0;
        long matched = 0;
        std::string first;

        for (long index = 0; index < count; ++index) {
            kpref::Address address = source.next();
            kingpost::Result want = expected(pair.reference.lookup(address));
            if (harness.planted("reference") && index == 12345 % count) want.next_hop ^= 1;
            kingpost::Result got = kingpost::walk(images, to_key(address));
            if (want.status == kingpost::kMatch) ++matched;
            if (!same_result(got, want) && bad++ < 5) {
                first += (first.empty() ? "" : "; ") + describe(address) + " want " + describe(want) +
                         " got " + describe(got);
            }
            if ((index + 1) % 250000 == 0)
                harness.progress("%s: %ld of %ld keys, %ld differ", name.c_str(), index + 1, count, bad);
        }
        harness.check(name, bad == 0,
                      std::to_string(count) + " keys (" + std::to_string(matched) + " match a route), " +
                          std::to_string(bad) + " differ" + (first.empty() ? "" : ": " + first));
    }
}

void test_capacity(Harness& harness, Pair& pair) {
    if (!pair.loaded) throw std::runtime_error(pair.name + " tables did not load");
    std::string name = "capacity." + pair.name;
    kingpost::CapacityReport report = pair.table.capacity();
    std::printf("%s", report.text().c_str());

    // check the reserve of every stage and of the SRAM
    bool reserve_kept = report.sram_used + report.sram_reserve <= kingpost::kSramWords;
    std::string detail;
    for (int stage = 0; stage < kingpost::kStages; ++stage) {
        kingpost::StageUsage usage = report.stages[stage];
        if (harness.planted("capacity") && stage == 3) usage.used = kingpost::kStageEntries;
        if (usage.used + usage.reserve > kingpost::kStageEntries) {
            reserve_kept = false;
            detail += " stage " + std::to_string(stage) + " used " + std::to_string(usage.used) +
                      " free " + std::to_string(usage.free) + " reserve " + std::to_string(usage.reserve);
        }
    }
    harness.check(name + ".reserve", reserve_kept && report.fits,
                  "stage entries used " + std::to_string(report.stage_used) + " of " +
                      std::to_string(kingpost::kStages * kingpost::kStageEntries) + ", SRAM words used " +
                      std::to_string(report.sram_used) + detail);

    // count nonzero entries as a floor for the reported use
    int nonzero = 0;
    for (const auto& stage : pair.images.stage)
        nonzero += static_cast<int>(std::count_if(stage.begin(), stage.end(), [](uint64_t value) { return value != 0; }));
    if (harness.planted("count")) nonzero = report.stage_used + 1;
    harness.check(name + ".count", nonzero <= report.stage_used,
                  std::to_string(nonzero) + " nonzero stage entries, " + std::to_string(report.stage_used) +
                      " reported used");

    // hold the route counts of the specification
    long v4_long = 0;
    long v6 = 0;
    for (const kpref::Route& route : pair.routes) {
        if (route.prefix.address.v6) ++v6;
        else if (route.prefix.length > 16) ++v4_long;
    }
    if (harness.planted("routes")) --v4_long;
    bool target = pair.name.compare(0, 2, "ci") == 0 || (v4_long >= 16384 && v6 >= 8192);
    harness.check(name + ".routes", target && report.v4_long_routes == v4_long && report.v6_routes == v6,
                  std::to_string(v4_long) + " IPv4 routes longer than /16, " + std::to_string(v6) +
                      " IPv6 routes; model counts " + std::to_string(report.v4_long_routes) + " and " +
                      std::to_string(report.v6_routes));
}

}  // namespace kptest
